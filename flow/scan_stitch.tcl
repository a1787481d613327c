# FIRST GLOBAL PLACEMENT
# The pins are fixed by the floorplan, so the flow skips this placement.
# The chains are ordered by location, so the cells get a first placement
# here, without timing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0
}

# CLOCK OF EACH SCAN FLOP
# Walk back from the clock pin through buffers, inverters and clock gates
# to the clock port.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  switch -- $port {
    clk {lappend core_flops $entry}
    ring_clk {lappend ring_flops $entry}
    default {utl::error FLW 931 "[$inst getName] is clocked from '$port', not from clk or ring_clk."}
  }
}

# CHAIN ORDER
# The clk flops are cut into equal strips by x, one strip a chain. Each
# chain climbs the west half of its strip and comes down the east half,
# so it starts and ends near the scan pins on the south edge.
proc strip_order {entries} {
  set by_x [lsort -integer -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

set chain_count $::env(CIE_SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]
set by_x [lsort -integer -index 1 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {(($chain + 1) * [llength $by_x]) / $core_chains}]
  lappend chains [strip_order [lrange $by_x $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [strip_order $ring_flops]

# No chain may end on the first stage of a synchronizer: the last flop of
# the chain that is no first stage is moved to its end.
set first_stage "(^|\[./\])([join $::env(CIE_SYNC_FIRST_STAGES) |])(\[\$\[\]|_reg|$)"
proc is_first_stage {entry pattern} {
  return [regexp $pattern [[lindex $entry 0] getName]]
}
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [is_first_stage [lindex $chain $last] $first_stage]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 932 "A chain holds only synchronizer first stages."
  }
  set tail [lindex $chain $last]
  set chain [concat [lreplace $chain $last $last] [list $tail]]
  lappend ordered $chain
}

# WIRING
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes a cell that no longer drives anything, and then the fan-in cells
# and nets that served only it (the tie cell and buffer of a scan output).
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    set loads [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
    if {$loads == 0} {
      if {$driver ne "NULL"} {
        $driver disconnect
        remove_dead [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

# Each scan output is gated by scan_en, so that it reads 0 in functional
# mode: a chain can end on a flop without reset, which would leave the
# output unknown after a reset.
set output_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock length first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $ordered $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach entry $flops {
    set inst [lindex $entry 0]
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]__qn"]
  }

  # The scan output was tied low until now.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [net_driver $out_net]
  if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
    set old [$driver getInst]
    $driver disconnect
    remove_dead $old
  }
  set buffer [odb::dbInst_create $block $output_gate "scan_out_gate_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm B] connect [port_net scan_en]
  [$buffer findITerm Y] connect $out_net
  lassign [lrange [lindex $flops end] 1 2] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain == $chain_count - 1 ? "ring_clk" : "clk"}]
  puts $report [format "%d %s %d %s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
}
close $report

# SCAN ENABLE TREE
# scan_en gets a tree of its own: the enable pins are grouped by location,
# one buffer a group, and the buffers are grouped the same way, level by
# level, up to one buffer beside the port. The tree is dont_touch so that
# the timing-driven placement does not take it apart; it is released for
# repair after that placement.
proc pin_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the entries {object x y} into ceil(n / size) groups of nearly
# equal count, halving each set across its longer side.
proc split_groups {entries size} {
  set count [llength $entries]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $entries]
  }
  set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set sorted [lsort -integer -index 1 $entries]
  } else {
    set sorted [lsort -integer -index 2 $entries]
  }
  set cut [expr {($count * ($groups / 2)) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_groups [lrange $sorted $cut end] $size]]
}

# Buffers that synthesis put on scan_en are taken out first.
set enable_net [port_net scan_en]
set sinks {}
set old_buffers {}
set pending [list $enable_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst getFirstOutput] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach sink $sinks {
  if {[$sink getNet] ne $enable_net} {
    $sink disconnect
    $sink connect $enable_net
  }
}
foreach inst $old_buffers {
  set net [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# The leaves drive enable pins close by; the levels above drive buffers
# spread wider, the root across the whole core.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set inner_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set fanout $::env(CIE_SCAN_EN_FANOUT)
set level {}
foreach sink $sinks {
  lappend level [list $sink {*}[pin_location $sink]]
}
set tier 0
set buffer_count 0
set tree {}
while {[llength $level] > 1} {
  set next {}
  set index 0
  set groups [split_groups $level $fanout]
  if {[llength $groups] == 1} {
    set master $root_master
  } elseif {$tier == 0} {
    set master $leaf_master
  } else {
    set master $inner_master
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    # Cells and nets take different names: a netlist reader refuses a cell
    # that has the name of a net.
    set name "scan_en_tree_${tier}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffer_count
  }
  set level $next
  incr tier
}
set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
$buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 1000}]
foreach object $tree {
  $object setDoNotTouch 1
}
utl::info FLW 934 "Scan: $chain_count chains stitched, scan_en tree of $buffer_count buffers in $tier levels over [llength $sinks] pins."
