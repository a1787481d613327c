# SRAM CLOCK GATES
# Kept at their size and place from here on: repair must not shrink them
# back below what the macro's clock pin needs.
# The latency that asked the tree for earlier gate clock pins stays on the
# pins after the tree and would time the macros as ideal: it is removed,
# and the gate's net is released for routing and repair.
# The gates named in CIE_SRAM_GATE_LATE drive macro pins that the tree left
# latest, so they take the stronger CIE_SRAM_GATE_LATE_CELL, and those in
# CIE_SRAM_GATE_EARLY, where a configuration names them, drive pins that it
# left earliest and take the weaker CIE_SRAM_GATE_EARLY_CELL.
set resized {}
foreach {list cell} {CIE_SRAM_GATE_LATE CIE_SRAM_GATE_LATE_CELL CIE_SRAM_GATE_EARLY CIE_SRAM_GATE_EARLY_CELL} {
  if {![info exists ::env($list)] || [string trim $::env($list)] eq ""} {
    continue
  }
  set master [[ord::get_db] findMaster $::env($cell)]
  if {$master eq "NULL"} {
    utl::error FLW 1209 "SRAM gate master $::env($cell) is not in the libraries."
  }
  lappend resized $::env($list) $master
}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CIE_SRAM_GATE_CELL)} {
    foreach {patterns master} $resized {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set matched 1
          break
        }
      }
      if {$matched} {
        $inst swapMaster $master
        utl::info FLW 1210 "SRAM gate [$inst getName]: [$master getName] after the tree."
        break
      }
    }
    $inst setDoNotTouch 1
    unset_clock_latency [get_pins [$inst getName]/CLK]
    [[$inst findITerm GCLK] getNet] setDoNotTouch 0
    incr count
  }
}
utl::info FLW 1206 "SRAM gates: $count made dont_touch after the tree."

# Scan links by clock leaf, ahead of hold repair
source $::env(DESIGN_DIR)/scan_reorder.tcl
source $::env(DESIGN_DIR)/spare_post_cts.tcl
