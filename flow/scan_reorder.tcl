# SCAN LINKS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so a link
# often joins registers on two clock leaves, and hold repair then buffers
# it for the skew between them. Those buffers toggle with their register's
# output in functional mode. Once the tree is built, each chain keeps its
# registers, its first and its last register, and takes the rest leaf by
# leaf: the leaves in the order in which the chain first reached them, and
# the registers of a leaf in their order along the chain. Buffers and
# inverters that served only the old links are removed.
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The scan input or scan output gate that a net reaches, through buffers
# and inverters. The shift check counts the inversions of each link.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[is_repeater $inst] && ![$inst isDoNotTouch]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set old_report [open $report_file]
gets $old_report header
set rows {}
while {[gets $old_report line] >= 0} {
  lappend rows $line
}
close $old_report

set new_rows {}
set moved 0
set total_groups 0
foreach row $rows {
  lassign $row chain clock length first last
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # Trace the chain from its scan input to its scan output gate.
  set flops {}
  set net $head
  set head_net ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 1211 "Scan chain $chain: [llength $loads] scan loads after [llength $flops] registers."
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      set out_pin $iterm
      break
    }
    if {$head_net eq ""} {
      set head_net [$iterm getNet]
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] != $length} {
    utl::error FLW 1212 "Scan chain $chain: traced [llength $flops] registers, the report gives $length."
  }

  # Leaf by leaf, first and last register kept in place
  set order {}
  set members [dict create]
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $members $leaf]} {
      lappend order $leaf
    }
    dict lappend members $leaf $inst
  }
  set new [list [lindex $flops 0]]
  foreach leaf $order {
    lappend new {*}[dict get $members $leaf]
  }
  lappend new [lindex $flops end]
  incr total_groups [llength $order]

  # Relink
  set previous $head_net
  foreach inst $new {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne $previous} {
      $scan_in disconnect
      $scan_in connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[$out_pin getNet] ne $previous} {
    $out_pin disconnect
    $out_pin connect $previous
  }
  lappend new_rows [format "%d %s %d %s %s" $chain $clock [llength $new] \
    [[lindex $new 0] getName] [[lindex $new end] getName]]
}

# Buffers and inverters left without loads, and their nets
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set out [[$inst getFirstOutput] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
      continue
    }
    if {[llength [$out getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set changed 1
    }
  }
}

set report [open $report_file w]
puts $report $header
foreach row $new_rows {
  puts $report $row
}
close $report
utl::info FLW 1213 "Scan links by clock leaf: $moved scan inputs moved over $total_groups leaf groups, $removed buffers and inverters removed."
