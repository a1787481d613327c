source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

# START LAYOUT
# Release 1.0's final database with its extracted parasitics at each corner
read_db $::env(CIE_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(CIE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CIE_START_SPEF)
}
set start_setup [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]
utl::info FLW 1001 [format "Start: setup %.1f ps at slow, hold %.1f ps at fast." $start_setup $start_hold]

source $::env(CIE_PATCH)

# HELPERS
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

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Walks back through buffers and inverters to the first other driver.
proc source_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  return NULL
}

# Clock source of a flop: the port, or the clock gate that it sits behind
proc clock_source {inst} {
  set driver [source_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    return ""
  }
  if {[$driver getTypeName] eq "dbBTerm"} {
    return [$driver getName]
  }
  return [[$driver getInst] getName]
}

proc clock_port {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [source_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets whose pins change, for the router
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# SCAN CHAINS
# Each chain is traced back from its scan output, through the hold
# buffers, to its scan input.
proc trace_chain {number} {
  set block [ord::get_db_block]
  set out_net [[$block findBTerm "scan_out\[$number\]"] getNet]
  set gate [[source_driver $out_net] getInst]
  set driver [source_driver [[$gate findITerm A] getNet]]
  set flops {}
  while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
    set inst [$driver getInst]
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      utl::error FLW 1002 "Chain $number runs through [$inst getName]."
    }
    set flops [linsert $flops 0 $inst]
    set driver [source_driver [[$inst findITerm SI] getNet]]
  }
  if {$driver eq "NULL" || [$driver getName] ne "scan_in\[$number\]"} {
    utl::error FLW 1003 "Chain $number does not reach scan_in\[$number\]."
  }
  return $flops
}

set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set chain_of [dict create]
set chain_lengths {}
set chain_clocks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [trace_chain $chain]
  foreach inst $flops {
    dict set chain_of [$inst getName] $chain
  }
  lappend chain_lengths [llength $flops]
  lappend chain_clocks [clock_port [lindex $flops 0]]
}
set start_lengths $chain_lengths
utl::info FLW 1004 "Chains before: $chain_lengths"

# FLOPS BY CLOCK SOURCE
set flops_by_source [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict lappend flops_by_source [clock_source $inst] [$inst getName]
  }
}

# FILLERS
remove_fillers
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
}

global_route -start_incremental

# NETS OF THE PATCH
# A new net is made once; a net of release 1.0 is taken from its driver's
# pin, and an input port's from the port, past an input buffer.
set made_nets [dict create]
proc patch_net {ref} {
  global made_nets
  set block [ord::get_db_block]
  switch -- [lindex $ref 0] {
    new {
      set name [lindex $ref 1]
      if {![dict exists $made_nets $name]} {
        dict set made_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $made_nets $name]
    }
    old {
      lassign $ref kind inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 1005 "Cell $inst_name of release 1.0 is not in the layout."
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 1006 "Cell $inst_name has no pin $pin."
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${inst_name}__$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $ref 1]]
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
      }
      return $net
    }
  }
  utl::error FLW 1007 "Patch reference '$ref' is not understood."
}

# NEW CELLS
# Registers become scan flops of the same drive and Vt, as flow/scan_swap.tcl
# makes them.
set new_cells {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master_name netlist_name
  set is_flop [regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]
  if {$is_flop} {
    set master_name "SDFHx${drive}_ASAP7_75t_$vt"
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
    utl::error FLW 1008 "$name ($master_name) cannot be copied."
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1009 "Library cell $master_name is not loaded."
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  if {$is_flop} {
    lappend new_flops $inst
  }
}
foreach entry $eco_pins {
  lassign $entry name pin ref
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect [patch_net $ref]
  touch [$iterm getNet]
}

# CHANGED ENDPOINTS
set endpoint_count 0
set eco_ends {}
foreach entry $eco_endpoints {
  lassign $entry inst_name pin ref
  if {$inst_name eq ""} {
    set bterm [$block findBTerm $pin]
    touch [$bterm getNet]
    $bterm disconnect
    $bterm connect [patch_net $ref]
    touch [$bterm getNet]
  } else {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 1010 "Endpoint $inst_name is not in the layout."
    }
    reconnect [$inst findITerm $pin] [patch_net $ref]
    lappend eco_ends "$inst_name/$pin"
  }
  incr endpoint_count
}

# REMOVED REGISTERS
# The chain is closed over each one before it goes.
set removed_registers {}
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1011 "Removed register $name is not in the layout."
  }
  set scan_from [[$inst findITerm SI] getNet]
  set scan_next {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_next $iterm
    }
  }
  if {[llength $scan_next] != 1} {
    utl::error FLW 1012 "The chain after $name was not found."
  }
  reconnect [lindex $scan_next 0] $scan_from
  set chain [dict get $chain_of $name]
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] - 1}]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    $iterm disconnect
  }
  lappend removed_registers [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# DEAD GATES
# A cell that drives nothing any more goes, and so do the cells that
# then drive nothing, back to the registers.
set removed $removed_registers
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

proc sweep {net} {
  global removed
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|fakeram)} $master] || ![drives_nothing $inst]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] $master]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep $net
  }
}
set listed_dead [llength $eco_dead_gates]
set missed {}
foreach name $eco_dead_gates {
  if {[$block findInst $name] ne "NULL"} {
    lappend missed $name
  }
}
if {[llength $missed] > 0} {
  foreach name $missed {
    set loads {}
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
    utl::info FLW 1013 "Gate $name, listed dead, still drives [lrange $loads 0 9]."
  }
}

# Nets left without pins go
set empty_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr empty_nets
  }
}

# FIRST PLACES
# Each new cell starts at the mean of the cells that it connects with,
# leaving out clock nets, and wide nets in the first passes; cells that
# meet only new cells follow in later passes.
proc neighbour_mean {inst placed fanout_limit} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
        lassign [dict get $placed [$other_inst getName]] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] [inst_center $inst]
  }
}
set waiting $new_cells
for {set pass 0} {$pass < 16 && [llength $waiting] > 0} {incr pass} {
  set still {}
  foreach inst $waiting {
    set place [neighbour_mean $inst $placed [expr {$pass < 8 ? 32 : 100000}]]
    if {$place eq {}} {
      lappend still $inst
    } else {
      dict set placed [$inst getName] $place
    }
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  utl::error FLW 1014 "[llength $waiting] new cells connect to nothing placed: [lmap inst $waiting {$inst getName}]"
}
foreach inst $new_cells {
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN OF NEW FLOPS
# Each new flop takes the clock leaf and scan enable net of the nearest
# flop behind the same clock source, and goes into a chain of its clock
# just ahead of the nearest flop of the shortest chains.
proc nearest {insts x y} {
  set best NULL
  set best_distance 0
  foreach inst $insts {
    lassign [inst_center $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set scan_enable_port [[$block findBTerm scan_en] getNet]
foreach entry $eco_clocks {
  lassign $entry name ref
  set inst [$block findInst $name]
  lassign [inst_center $inst] x y
  set source [expr {[lindex $ref 0] eq "port" ? [lindex $ref 1] : [lindex $ref 1]}]
  if {![dict exists $flops_by_source $source]} {
    utl::error FLW 1015 "No flop of the layout is clocked from $source."
  }
  set live_flops {}
  foreach flop_name [dict get $flops_by_source $source] {
    set flop [$block findInst $flop_name]
    if {$flop ne "NULL"} {
      lappend live_flops $flop
    }
  }
  set clock_neighbour [nearest $live_flops $x $y]
  [$inst findITerm CLK] connect [[$clock_neighbour findITerm CLK] getNet]
  touch [[$clock_neighbour findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$clock_neighbour findITerm SE] getNet]
  touch [[$clock_neighbour findITerm SE] getNet]

  set port [clock_port $inst]
  set shortest {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $chain_clocks $chain] ne $port} {
      continue
    }
    set length [lindex $chain_lengths $chain]
    if {$shortest eq {} || $length < $shortest} {
      set shortest $length
    }
  }
  set candidates {}
  dict for {flop_name chain} $chain_of {
    if {[lindex $chain_clocks $chain] eq $port && [lindex $chain_lengths $chain] == $shortest} {
      set flop [$block findInst $flop_name]
      if {$flop ne "NULL"} {
        lappend candidates $flop
      }
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 1016 "No chain of clock $port takes $name."
  }
  set next [nearest $candidates $x $y]
  set chain [dict get $chain_of [$next getName]]
  set scan_in_net [[$next findITerm SI] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  if {$qn_net eq "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}__qn"]
    [$inst findITerm QN] connect $qn_net
  }
  [$inst findITerm SI] connect $scan_in_net
  touch $scan_in_net
  reconnect [$next findITerm SI] $qn_net
  lappend eco_ends "$name/D" "$name/SI" "[$next getName]/SI"
  dict set chain_of $name $chain
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  utl::info FLW 1017 "$name: clock from [$clock_neighbour getName], chain $chain ahead of [$next getName]."
}
set chain_lengths_after {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_lengths_after [llength [trace_chain $chain]]
}
if {$chain_lengths_after ne $chain_lengths} {
  utl::error FLW 1018 "Chains traced ($chain_lengths_after) differ from those counted ($chain_lengths)."
}
utl::info FLW 1019 "Chains after: $chain_lengths_after"

# PLACEMENT
# Only new cells move: every other placed cell is locked meanwhile.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::eco_movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set eco_movable [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    dict set eco_movable [$inst getName] 1
  }
}
legalize

# REPAIR
# Timing is repaired on the new and changed nets only: every other cell
# and net is dont_touch meanwhile. Repair sees the flow's margins: the
# hold margin, the SRAM clock pins' hold uncertainty and the input ports'
# lowered minimum delays (flow/post_cts.tcl). The flow's dont-use list
# keeps the flops on LVT.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set_clock_uncertainty -hold $::env(CIE_MACRO_HOLD_UNCERTAINTY) $sram_clock_pins
set port_hold_margin [expr {-1.0 * $::env(CIE_PORT_HOLD_MARGIN)}]
set_input_delay {*}$outside -min $port_hold_margin [concat $coord_inputs $south_inputs]
set_input_delay {*}$ring_outside -min $port_hold_margin [concat $ring_inputs $ring_scan_in]

set_dont_use $::env(DONT_USE_CELLS)
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_movable [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -verbose
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    dict set eco_movable [$inst getName] 1
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
legalize

# ROUTING
# Wires of every net whose pins changed are taken out, so that the
# router draws them anew; all other wires stay.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# FILLERS AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# REPORT
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_insts [$inst getName]] && ![regexp {^FILLER|^DECAP} $master]} {
    lappend added [list [$inst getName] $master]
  }
}
set report [open $::env(REPORTS_DIR)/eco_layout.rpt w]
puts $report "cells added [llength $added]"
puts $report "cells removed [llength $removed]"
puts $report "dead gates listed [llength $eco_dead_gates], still in use [llength $missed]"
puts $report "endpoints reconnected $endpoint_count"
puts $report "nets rerouted [llength $rerouted]"
puts $report "nets emptied and removed $empty_nets"
puts $report "chains before $start_lengths"
puts $report "chains after $chain_lengths_after"
foreach entry $added {
  puts $report "added [join $entry { }]"
}
foreach pin $eco_ends {
  puts $report "endpoint $pin"
}
foreach entry $removed {
  puts $report "removed [join $entry { }]"
}
foreach name $rerouted {
  puts $report "rerouted $name"
}
close $report
utl::info FLW 1020 "ECO: [llength $added] cells added, [llength $removed] removed,\
  [llength $rerouted] nets rerouted, $endpoint_count endpoints reconnected."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach stage {6_1_fill 6_final} {
  file copy -force $::env(CIE_START_SDC) $::env(RESULTS_DIR)/$stage.sdc
}
