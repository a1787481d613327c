# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to
# M7, and M5 (19 ohm/um) is nearer to what it gets, so the tree is sized for
# M5. The setting holds for the whole step, repair after the tree included.
set_wire_rc -clock -layer M5

# BRANCHES OF OUR OWN
# Each group of clock pins below is taken off its clock net and hung behind
# a buffer of its own, which is dont_touch, so that the tree builder keeps
# it and balances it as a sink of the register tree.
proc hang_behind_buffer {pins name} {
  set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -load_pins $pins \
    -buffer_name $name -net_name ${name}_net]
  set_dont_touch $buffer
  return $buffer
}

# SRAM clock pins. Left on the clock net, the SRAMs get a macro tree of
# their own, which clocks them well ahead of the flops and costs hold
# buffers on every SRAM input. A pin behind a clock gate already has a
# branch of its own.
proc driven_by_gate {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![driven_by_gate [$inst findITerm clk]]} {
    hang_behind_buffer [get_pins "[$inst getName]/clk"] cie_sram_clock_$index
    incr index
  }
}
utl::info FLW 951 "Clock tree: $index SRAM clock pins behind buffers of their own."

# Pass-through registers. The west input and east output registers of each
# pass-through meet the registers of the abutted copy, so they share one
# branch to keep their latencies together.
# Every pattern must match a register, so that a renamed register in the
# RTL stops the step instead of leaving the branch short.
proc pass_through_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst findITerm CLK] eq "NULL" || [regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match $pattern [$inst getName]]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
        incr found
      }
    }
    if {$found == 0} {
      utl::error FLW 952 "No register matches the pass-through pattern $pattern."
    }
  }
  return $pins
}

foreach {name patterns} [list \
  cie_pass_clk $::env(CIE_PASS_THROUGH_CLK) \
  cie_pass_ring_clk $::env(CIE_PASS_THROUGH_RING_CLK)] {
  set pins [pass_through_pins $patterns]
  set buffer [hang_behind_buffer $pins $name]
  utl::info FLW 953 "Clock tree: branch [get_full_name $buffer] for [llength $pins] pass-through registers."
}
