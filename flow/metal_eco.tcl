source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

# START LAYOUT
# Release 3.1's final database with its extracted parasitics at each corner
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
utl::info FLW 2001 [format "Start: setup %.1f ps at SS, hold %.1f ps at FF." $start_setup $start_hold]

set report_dir $::env(CIE_METAL_ECO_REPORTS)
file mkdir $report_dir
set change_file $::env(CIE_METAL_ECO_CHANGE)
set tap_slack $::env(CIE_METAL_ECO_TAP_SLACK)
set setup_margin $::env(CIE_METAL_ECO_SETUP_MARGIN)
set hold_margin $::env(CIE_METAL_ECO_HOLD_MARGIN)

# HELPERS
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A change file gives names as the netlist writes them (u_unit.name[3]$_DFF_P_)
# and the database escapes the brackets, so a name is looked up both ways.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_iterm {ref} {
  set slash [string last / $ref]
  if {$slash < 1} {
    return NULL
  }
  set inst [find_inst [string range $ref 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
}

proc pin_name {iterm} {
  return "[string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tied_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

proc is_tied {iterm} {
  return [expr {[$iterm getNet] ne "NULL" && [is_tied_net [$iterm getNet]]}]
}

# Clock port of a flop: back through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set net [expr {$clock_pin ne "NULL" ? [$clock_pin getNet] : [[$inst getFirstInput] getNet]}]
  }
  return ""
}

# Worst slack in ps of the paths through a pin, empty where none is timed
proc pin_slack {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Setup at SS and FF, hold at SS and FF
proc slack_set {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {[llength $pin] != 1} {
    return {"" "" "" ""}
  }
  return [list [pin_slack $pin max slow] [pin_slack $pin max fast] [pin_slack $pin min slow] [pin_slack $pin min fast]]
}

proc worst {args} {
  set values [lsearch -all -inline -not $args ""]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Wire of each signal net by layer: centre-line length and vias, with a sum
# of the shapes' corners that shows a wire moved along its track
proc wire_table {} {
  set table [dict create]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set lengths [dict create]
    set corners 0
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr lengths "via [[$via getBottomLayer] getName]"
      } else {
        set dx [$shape getDX]
        set dy [$shape getDY]
        dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
      }
      incr corners [expr {[$shape xMin] + [$shape yMin]}]
    }
    dict set table [$net getName] [list $lengths $corners]
  }
  return $table
}

proc layer_sums {table} {
  set sums [dict create]
  dict for {name entry} $table {
    dict for {layer length} [lindex $entry 0] {
      dict incr sums $layer $length
    }
  }
  return $sums
}

proc inst_table {} {
  set table [dict create]
  foreach inst [$::block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

set start_insts [inst_table]
set start_wires [wire_table]

# SPARE PLAN
# Every spare must stand where the plan puts it, with the plan's master,
# and a spare flop on the plan's clock.
set plan_input [open $::env(CIE_METAL_ECO_PLAN)]
set plan_header [gets $plan_input]
if {$plan_header ne "name,group,role,kind,master,x_um,y_um,orient,clock"} {
  utl::error FLW 2002 "$::env(CIE_METAL_ECO_PLAN) does not begin with the spare plan's header."
}
set spares [dict create]
set kind_masters [dict create]
while {[gets $plan_input line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split [string trim $line] ,] name group role kind master x_um y_um orient clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 2003 "Spare $name of the plan is not in the layout."
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 2004 "Spare $name is a [[$inst getMaster] getName], the plan has $master."
  }
  lassign [$inst getLocation] x y
  if {abs($x - round($x_um * $dbu)) > 1 || abs($y - round($y_um * $dbu)) > 1 || [$inst getOrient] ne $orient} {
    utl::error FLW 2005 [format "Spare %s is at (%.3f, %.3f) %s, the plan has (%s, %s) %s." $name \
      [um $x] [um $y] [$inst getOrient] $x_um $y_um $orient]
  }
  if {$kind eq "flop" && [clock_port [$inst findITerm CLK]] ne $clock} {
    utl::error FLW 2006 "Spare flop $name is clocked from '[clock_port [$inst findITerm CLK]]', the plan has '$clock'."
  }
  dict set spares $name [dict create group $group role $role kind $kind clock $clock inst $inst]
  dict set kind_masters $kind [$inst getMaster]
}
close $plan_input
utl::info FLW 2007 "Spare plan: [dict size $spares] spares."

# A spare is free while its inputs sit on a tie cell and its output drives
# nothing. A flop's output always drives its scan chain, so only its D input
# counts.
set taken [dict create]
proc spare_is_free {name} {
  if {[dict exists $::taken $name]} {
    return 0
  }
  set kind [dict get $::spares $name kind]
  if {$kind eq "tie"} {
    return 0
  }
  foreach iterm [[dict get $::spares $name inst] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$kind eq "flop"} {
      if {[[$iterm getMTerm] getName] eq "D" && ![is_tied $iterm]} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {![is_tied $iterm]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

# Nearest free spare of a kind (and clock) to a point, or empty
proc nearest_spare {kind clock point} {
  set best ""
  set best_distance 0
  dict for {name spare} $::spares {
    if {[dict get $spare kind] ne $kind || ($clock ne "" && [dict get $spare clock] ne $clock) || ![spare_is_free $name]} {
      continue
    }
    set spare_distance [distance [inst_center [dict get $spare inst]] $point]
    if {$best eq "" || $spare_distance < $best_distance} {
      set best $name
      set best_distance $spare_distance
    }
  }
  return $best
}

proc spare_count {kind clock} {
  set counts {0 0 0}
  dict for {name spare} $::spares {
    if {[dict get $spare kind] eq $kind && ($clock eq "" || [dict get $spare clock] eq $clock)} {
      lset counts 0 [expr {[lindex $counts 0] + 1}]
      if {[dict exists $::taken $name]} {
        lset counts 2 [expr {[lindex $counts 2] + 1}]
      } elseif {![spare_is_free $name]} {
        lset counts 1 [expr {[lindex $counts 1] + 1}]
      }
    }
  }
  return $counts
}

# CHANGE FILE
set cells [dict create]
set cell_order {}
set taps [dict create]
set connects {}
set sources [dict create]
set loads [dict create]
proc change_error {line message} {
  utl::error FLW 2010 "[file tail $::change_file] line $line: $message"
}

set input [open $change_file]
set line_number 0
while {[gets $input line] >= 0} {
  incr line_number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    cell {
      lassign $words statement name kind
      if {[llength $words] < 4} {
        change_error $line_number "a cell needs a name, a kind and at least one PIN=SIGNAL."
      }
      if {[dict exists $cells $name]} {
        change_error $line_number "cell $name is given twice."
      }
      if {$kind eq "tie" || ![dict exists $kind_masters $kind]} {
        change_error $line_number "the plan has no spare of kind '$kind'."
      }
      set master [dict get $kind_masters $kind]
      set clock ""
      set pins [dict create]
      foreach word [lrange $words 3 end] {
        if {![regexp {^(\w+)=(\w+)$} $word -> key value]} {
          change_error $line_number "'$word' is not PIN=SIGNAL."
        }
        if {$key eq "clock"} {
          set clock $value
          continue
        }
        set mterm [$master findMTerm $key]
        if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
          change_error $line_number "[$master getName] has no pin $key."
        }
        if {$kind eq "flop" && $key ni {D QN}} {
          change_error $line_number "a spare flop's $key stays on its clock tree or scan chain."
        }
        if {[dict exists $pins $key]} {
          change_error $line_number "pin $key of $name is given twice."
        }
        dict set pins $key $value
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[dict exists $sources $value]} {
            change_error $line_number "signal $value has a driver already."
          }
          dict set sources $value [list cell $name $key]
        } else {
          dict lappend loads $value [list cell $name $key]
        }
      }
      if {$kind eq "flop" && $clock ni {clk ring_clk}} {
        change_error $line_number "flop $name needs clock=clk or clock=ring_clk."
      }
      if {$kind ne "flop" && $clock ne ""} {
        change_error $line_number "only a flop takes a clock."
      }
      dict set cells $name [dict create kind $kind clock $clock pins $pins line $line_number]
      lappend cell_order $name
    }
    tap {
      lassign $words statement signal
      if {[llength $words] < 3 || ![regexp {^\w+$} $signal]} {
        change_error $line_number "a tap needs a signal name and at least one INST/PIN."
      }
      if {[dict exists $sources $signal]} {
        change_error $line_number "signal $signal has a driver already."
      }
      set candidates {}
      foreach ref [lrange $words 2 end] {
        set iterm [find_iterm $ref]
        if {$iterm eq "NULL"} {
          change_error $line_number "tap pin $ref of $signal is not in the layout."
        }
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          change_error $line_number "tap pin $ref of $signal drives no net."
        }
        lappend candidates $iterm
      }
      dict set sources $signal [list tap $line_number]
      dict set taps $signal $candidates
    }
    connect {
      lassign $words statement ref signal
      if {[llength $words] != 3 || ![regexp {^\w+$} $signal]} {
        change_error $line_number "a connect takes INST/PIN and a signal."
      }
      set iterm [find_iterm $ref]
      if {$iterm eq "NULL"} {
        change_error $line_number "connect pin $ref is not in the layout."
      }
      if {![$iterm isInputSignal]} {
        change_error $line_number "connect pin $ref is not an input."
      }
      if {[dict exists $spares [[$iterm getInst] getName]]} {
        change_error $line_number "$ref is a spare's pin: give the spare a cell line."
      }
      foreach entry $connects {
        if {[lindex $entry 0] eq $iterm} {
          change_error $line_number "$ref is connected twice."
        }
      }
      lappend connects [list $iterm $signal $line_number]
      dict lappend loads $signal [list pin $iterm]
    }
    default {
      change_error $line_number "'[lindex $words 0]' is not cell, tap or connect."
    }
  }
}
close $input
if {[llength $cell_order] == 0 && [llength $connects] == 0} {
  utl::error FLW 2011 "$change_file holds no cell and no connect."
}
dict for {signal users} $loads {
  if {![dict exists $sources $signal]} {
    utl::error FLW 2012 "Signal $signal is read but has no driver: give it a tap or a cell output."
  }
}
dict for {signal source} $sources {
  if {![dict exists $loads $signal]} {
    utl::warn FLW 2013 "Signal $signal drives nothing."
  }
}
utl::info FLW 2014 "Change: [llength $cell_order] cells, [dict size $taps] taps, [llength $connects] moved pins."

# TAPS
# Taps are chosen before spares. A tap's own branch slows its driver, and
# with only spare buffers for repair no driver can be sized up, so every
# candidate must hold the threshold of setup slack at SS, register outputs
# too, since every path that starts there slows as well. Of those, the one
# with the most slack is taken.
set tap_choice [dict create]
set tap_lines {}
dict for {signal candidates} $taps {
  set best NULL
  set best_slack ""
  set seen {}
  foreach iterm $candidates {
    set slack [pin_slack [get_pins [pin_name $iterm]] max slow]
    set register [expr {[[[$iterm getInst] getMaster] isSequential] ? "register output" : "gate output"}]
    lappend seen "[pin_name $iterm] ([ps $slack] ps, $register)"
    if {$slack ne "" && $slack < $tap_slack} {
      continue
    }
    if {$best eq "NULL" || $slack eq "" || ($best_slack ne "" && $slack > $best_slack)} {
      set best $iterm
      set best_slack $slack
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 2015 "Tap $signal: no pin holds $tap_slack ps of setup slack at SS: [join $seen {, }]."
  }
  dict set tap_choice $signal $best
  lappend tap_lines [list $signal [pin_name $best] [ps $best_slack] [join $seen {, }]]
  utl::info FLW 2016 "Tap $signal: [pin_name $best], setup [ps $best_slack] ps at SS."
}

# SPARES
# Each cell goes to the nearest free spare of its kind from the centroid of
# the pins that it connects to. Cells whose neighbours are all new cells
# take their place from those, so the cell with the most neighbours of known
# place is mapped first, and the places are worked out again after each.
proc source_point {signal} {
  set source [dict get $::sources $signal]
  if {[lindex $source 0] eq "tap"} {
    return [list point [inst_center [[dict get $::tap_choice $signal] getInst]]]
  }
  return [list cell [lindex $source 1]]
}

set neighbours [dict create]
foreach name $cell_order {
  set list {}
  set kind [dict get $cells $name kind]
  dict for {pin signal} [dict get $cells $name pins] {
    if {[[[dict get $kind_masters $kind] findMTerm $pin] getIoType] ne "OUTPUT"} {
      lappend list [source_point $signal]
    } elseif {[dict exists $loads $signal]} {
      foreach load [dict get $loads $signal] {
        if {[lindex $load 0] eq "pin"} {
          lappend list [list point [inst_center [[lindex $load 1] getInst]]]
        } else {
          lappend list [list cell [lindex $load 1]]
        }
      }
    }
  }
  dict set neighbours $name $list
}

set mapped [dict create]
proc cell_point {name places} {
  if {[dict exists $::mapped $name]} {
    return [inst_center [dict get $::spares [dict get $::mapped $name] inst]]
  }
  if {[dict exists $places $name]} {
    return [dict get $places $name]
  }
  return {}
}

proc neighbour_points {name places} {
  set points {}
  foreach entry [dict get $::neighbours $name] {
    if {[lindex $entry 0] eq "point"} {
      lappend points [lindex $entry 1]
    } else {
      set point [cell_point [lindex $entry 1] $places]
      if {$point ne {}} {
        lappend points $point
      }
    }
  }
  return $points
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc solve_places {} {
  set places [dict create]
  for {set pass 0} {$pass < 100} {incr pass} {
    foreach name $::cell_order {
      if {[dict exists $::mapped $name]} {
        continue
      }
      set points [neighbour_points $name $places]
      if {[llength $points] > 0} {
        dict set places $name [centroid $points]
      }
    }
  }
  return $places
}

while {[dict size $mapped] < [llength $cell_order]} {
  set places [solve_places]
  set next ""
  set next_known -1
  foreach name $cell_order {
    if {[dict exists $mapped $name] || ![dict exists $places $name]} {
      continue
    }
    set known 0
    foreach entry [dict get $neighbours $name] {
      incr known [expr {[lindex $entry 0] eq "point" || [dict exists $mapped [lindex $entry 1]]}]
    }
    if {$known > $next_known} {
      set next $name
      set next_known $known
    }
  }
  if {$next eq ""} {
    set lost {}
    foreach name $cell_order {
      if {![dict exists $mapped $name]} {
        lappend lost $name
      }
    }
    utl::error FLW 2017 "Cells $lost connect to nothing in the layout."
  }
  set kind [dict get $cells $next kind]
  set clock [dict get $cells $next clock]
  set spare [nearest_spare $kind $clock [dict get $places $next]]
  if {$spare eq ""} {
    lassign [spare_count $kind $clock] total used taken_here
    utl::error FLW 2018 "No free spare $kind[expr {$clock eq {} ? {} : " on $clock"}] for cell $next\
      (line [dict get $cells $next line]): the plan has $total, $used in use before this change\
      and $taken_here taken by its other cells."
  }
  dict set mapped $next $spare
  dict set taken $spare 1
}

# Distance of each spare from what it connects to, in um (Manhattan)
set spare_rows {}
foreach name $cell_order {
  set spare [dict get $mapped $name]
  set inst [dict get $spares $spare inst]
  set center [inst_center $inst]
  set points [neighbour_points $name [dict create]]
  set farthest 0
  foreach point $points {
    set farthest [expr {max($farthest, [distance $center $point])}]
  }
  set to_centroid [expr {[llength $points] ? [distance $center [centroid $points]] : 0}]
  lassign [$inst getLocation] x y
  lappend spare_rows [list $name [dict get $cells $name kind] $spare [dict get $spares $spare group] \
    [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] \
    [format %.2f [um $to_centroid]] [format %.2f [um $farthest]] [llength $points]]
  utl::info FLW 2019 [format "%s -> %s, %.2f um from the centroid of its %d pins, %.2f um to the farthest." \
    $name $spare [um $to_centroid] [llength $points] [um $farthest]]
}

# NETS BEFORE THE EDIT
# Slack of the existing nets that the change loads or unloads; nets that
# the edit makes have none.
set net_roles [dict create]
set net_drivers [dict create]
set before [dict create]
proc note_net {net role} {
  if {$net eq "NULL" || [dict exists $::net_roles [$net getName]]} {
    return
  }
  dict set ::net_roles [$net getName] $role
  set driver [net_driver $net]
  dict set ::net_drivers [$net getName] [expr {$driver eq "NULL" ? "" : [pin_name $driver]}]
  set existing [expr {$role in {tap unloaded flop_output} && $driver ne "NULL"}]
  dict set ::before [$net getName] [expr {$existing ? [slack_set $driver] : {"" "" "" ""}}]
}
dict for {signal iterm} $tap_choice {
  note_net [$iterm getNet] tap
}
foreach entry $connects {
  note_net [[lindex $entry 0] getNet] unloaded
}
foreach name $cell_order {
  if {[dict get $cells $name kind] eq "flop"} {
    note_net [[[dict get $spares [dict get $mapped $name] inst] findITerm QN] getNet] flop_output
  }
}

# EDIT
# Pins move between nets; no cell is added, moved, sized or removed.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Release 3.1 keeps its spares and their tie nets dont_touch, and the
# database refuses to move a pin of such a cell or net. The flag is taken
# off for the edit and put back after it.
proc release_hold {objects} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  return $held
}

proc restore_hold {held} {
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held [release_hold [list [$iterm getInst] $old $net]]
  touch $old
  $iterm disconnect
  $iterm connect $net
  touch $net
  restore_hold $held
}

proc new_net {base} {
  set name "metal_eco_$base"
  for {set index 1} {[$::block findNet $name] ne "NULL"} {incr index} {
    set name "metal_eco_${base}_$index"
  }
  return [odb::dbNet_create $::block $name]
}

# A spare's output is taken off any net of its own before it drives a new one
proc drive_new_net {iterm base} {
  set old [$iterm getNet]
  set held [release_hold [list [$iterm getInst] $old]]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      dict unset ::touched [$old getName]
      set held [lsearch -all -inline -not -exact $held $old]
      odb::dbNet_destroy $old
    } else {
      touch $old
    }
  }
  set net [new_net $base]
  $iterm connect $net
  touch $net
  restore_hold $held
  return $net
}

global_route -start_incremental

set signal_nets [dict create]
set new_nets {}
set tap_nets {}
set change_loads [dict create]
dict for {signal source} $sources {
  if {[lindex $source 0] eq "tap"} {
    set net [[dict get $tap_choice $signal] getNet]
    touch $net
    lappend tap_nets [$net getName]
  } else {
    lassign $source kind name pin
    set iterm [[dict get $spares [dict get $mapped $name] inst] findITerm $pin]
    if {![dict exists $loads $signal]} {
      continue
    }
    if {[dict get $cells $name kind] eq "flop"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [drive_new_net $iterm $signal]
      }
      touch $net
    } else {
      set net [drive_new_net $iterm $signal]
      note_net $net new
    }
    lappend new_nets [$net getName]
  }
  dict set signal_nets $signal $net
}

# Spare inputs leave their tie net; those not named stay on it
foreach name $cell_order {
  set inst [dict get $spares [dict get $mapped $name] inst]
  set kind [dict get $cells $name kind]
  dict for {pin signal} [dict get $cells $name pins] {
    if {[[[dict get $kind_masters $kind] findMTerm $pin] getIoType] ne "OUTPUT"} {
      reconnect [$inst findITerm $pin] [dict get $signal_nets $signal]
      dict set change_loads [pin_name [$inst findITerm $pin]] 1
    }
  }
}

foreach entry $connects {
  lassign $entry iterm signal
  reconnect $iterm [dict get $signal_nets $signal]
  dict set change_loads [pin_name $iterm] 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    note_net $net [expr {[is_tied_net $net] ? "tie" : "changed"}]
  }
}

# ROUTING
# The wires of every net whose pins changed are taken out and drawn anew;
# the router may also move its neighbours' wires, which the report counts.
set rerouted [dict create]
proc nets_named_in {message} {
  set nets [dict create]
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trim $word {'"`.,:;()<>}]
    set net [$::block findNet $word]
    if {$net eq "NULL"} {
      set iterm [find_iterm $word]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc route_touched {stem} {
  foreach name [lsort [dict keys $::touched]] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $name 1
  }
  set ::touched [dict create]
  global_route -end_incremental

  # On a routed block the detailed route can stop, some minutes in, on a
  # pin that it finds no way into, on a net that no edit touched. The wires
  # of the nets that the message names go too, and the route runs again.
  set drc_file $::env(REPORTS_DIR)/${stem}_drc.rpt
  file delete $drc_file
  for {set attempt 1} {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {incr attempt} {
    set nets [nets_named_in $message]
    if {$attempt >= 3 || [llength $nets] == 0} {
      utl::error FLW 2030 "Detailed routing stopped: $message"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set ::rerouted [$net getName] 1
    }
    utl::warn FLW 2031 "Detailed routing stopped; the wires of [lmap net $nets {$net getName}] are taken out\
      and the route runs again."
  }
  if {![file exists $drc_file]} {
    utl::error FLW 2032 "Detailed routing wrote no violation report $drc_file."
  }
  if {[file size $drc_file] > 0} {
    utl::error FLW 2033 "The router left violations: see $drc_file."
  }
}

route_touched metal_eco_route

# PARASITICS
# The changed nets are extracted as the final report extracts them, so that
# repair sees the figures that sign-off will.
define_process_corner -ext_model_index 0 X
proc extract_and_read {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/metal_eco.spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/metal_eco.spef
  }
}
extract_and_read

# TIMING REPAIR
# Only a free spare buffer can mend a path through a net of the change. A
# hold miss gets one in front of the load that the change connected at the
# path's end. A setup miss keeps the path's load on the net and moves the
# change's other loads behind a buffer next to the driver, which then sees
# one input in place of their wire. Misses that no buffer can reach are
# reported with the reason.
proc path_load {path net_name} {
  if {$path eq ""} {
    return NULL
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [get_full_name $net] eq [string map {\\[ [ \\] ]} $net_name]} {
      return [find_iterm [get_full_name $pin]]
    }
  }
  return NULL
}

proc worst_path {iterm delay} {
  set worst_path ""
  set worst_slack ""
  set pin [get_pins [pin_name $iterm]]
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
    if {$path ne "" && ($worst_slack eq "" || [get_property $path slack] < $worst_slack)} {
      set worst_path $path
      set worst_slack [get_property $path slack]
    }
  }
  return $worst_path
}

set repairs {}
set repair_rows {}
set repair_open 0
set unmended [dict create]
# A buffer farther from the anchor than the reach (in database units) is
# refused, so that a buffer for setup shortens the driver's wire.
proc insert_buffer {net loads why anchor {reach ""}} {
  set spare [nearest_spare buf "" $anchor]
  if {$spare eq "" || ($reach ne "" && [distance [inst_center [dict get $::spares $spare inst]] $anchor] >= $reach)} {
    return ""
  }
  if {!$::repair_open} {
    global_route -start_incremental
    set ::repair_open 1
  }
  dict set ::taken $spare 1
  set inst [dict get $::spares $spare inst]
  reconnect [$inst findITerm A] $net
  dict set ::change_loads [pin_name [$inst findITerm A]] 1
  set buffered [drive_new_net [$inst findITerm Y] "repair_[llength $::repairs]"]
  foreach load $loads {
    reconnect $load $buffered
  }
  lappend ::new_nets [$buffered getName]
  note_net $buffered repair
  set center [inst_center $inst]
  set points [list [inst_center [[net_driver $net] getInst]]]
  foreach load $loads {
    lappend points [inst_center [$load getInst]]
  }
  set farthest 0
  foreach point $points {
    set farthest [expr {max($farthest, [distance $center $point])}]
  }
  lassign [$inst getLocation] x y
  lappend ::repair_rows [list "repair:[$net getName]" buf $spare [dict get $::spares $spare group] \
    [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] \
    [format %.2f [um [distance $center [centroid $points]]]] [format %.2f [um $farthest]] [llength $points]]
  lappend ::repairs [list $spare [$net getName] $why [llength $loads]]
  utl::info FLW 2040 "Repair: $spare on [$net getName] ($why), [llength $loads] loads behind it."
  return $spare
}

for {set round 1} {$round <= $::env(CIE_METAL_ECO_REPAIR_ROUNDS)} {incr round} {
  set repair_open 0
  set fixes 0
  set unmended [dict create]
  foreach name [lsort -unique [concat $tap_nets $new_nets]] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    lassign [slack_set $driver] setup_ss setup_ff hold_ss hold_ff
    set hold [worst $hold_ss $hold_ff]
    set setup [worst $setup_ss $setup_ff]
    if {$hold ne "" && $hold < $hold_margin} {
      set load [path_load [worst_path $driver min] $name]
      if {$load eq "NULL" || ![dict exists $change_loads [pin_name $load]]} {
        dict set unmended $name "the path ends on a load that the change did not connect, where no buffer may go."
      } elseif {[insert_buffer $net [list $load] [format "hold %.1f ps" $hold] [inst_center [$load getInst]]] eq ""} {
        dict set unmended $name "no free spare buffer is left."
      } else {
        incr fixes
      }
    } elseif {$setup ne "" && $setup < $setup_margin} {
      set load [path_load [worst_path $driver max] $name]
      set others {}
      foreach iterm [$net getITerms] {
        if {$iterm ne $load && [dict exists $change_loads [pin_name $iterm]]} {
          lappend others $iterm
        }
      }
      set lone_buffer [expr {[llength $others] == 1 && [dict exists $spares [[[lindex $others 0] getInst] getName]]
        && [dict get $spares [[[lindex $others 0] getInst] getName] kind] eq "buf" && $name in $tap_nets}]
      if {$load eq "NULL" || [llength $others] == 0 || $lone_buffer} {
        dict set unmended $name [expr {$name in $tap_nets
          ? "the change's branch slows the tapped driver, and only a larger driver would win the time back."
          : "the path's load is the net's only one, and a buffer in front of it would only add delay."}]
      } elseif {[insert_buffer $net $others [format "setup %.1f ps" $setup] [inst_center [$driver getInst]] \
        [distance [inst_center [$driver getInst]] [centroid [lmap iterm $others {inst_center [$iterm getInst]}]]]] eq ""} {
        dict set unmended $name "no free spare buffer lies nearer the driver than the loads that it would take."
      } else {
        incr fixes
      }
    }
  }
  if {$fixes == 0} {
    break
  }
  route_touched metal_eco_repair_$round
  extract_and_read
}

# NETS AFTER ROUTING
set after [dict create]
set limits {}
dict for {name role} $net_roles {
  set net [$block findNet $name]
  set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
  dict set after $name [expr {$driver eq "NULL" ? {"" "" "" ""} : [slack_set $driver]}]
  lassign [dict get $after $name] setup_ss setup_ff hold_ss hold_ff
  if {[dict exists $unmended $name]} {
    set reason [dict get $unmended $name]
  } elseif {$name in $tap_nets || $name in $new_nets} {
    set reason "the rounds of repair ran out."
  } else {
    set reason "the change only loads or unloads this net, and no buffer may go on it."
  }
  foreach value [list $setup_ss $setup_ff $hold_ss $hold_ff] check {setup setup hold hold} corner {SS FF SS FF} {
    set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
    if {$value ne "" && $value < $margin} {
      lappend limits [format "%s %.1f ps on %s (%s) at %s: %s" $check $value $name $role $corner $reason]
    }
  }
}

# CHECKS
# Every cell of the start stands where it stood, with its master.
set end_insts [inst_table]
set changed_cells {}
dict for {name entry} $start_insts {
  if {![dict exists $end_insts $name] || [dict get $end_insts $name] ne $entry} {
    lappend changed_cells $name
  }
}
dict for {name entry} $end_insts {
  if {![dict exists $start_insts $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0} {
  utl::error FLW 2041 "[llength $changed_cells] cells were added, moved, sized or removed: [lrange $changed_cells 0 9]"
}

# WIRE
set end_wires [wire_table]
set moved {}
dict for {name entry} $end_wires {
  if {(![dict exists $start_wires $name] || [dict get $start_wires $name] ne $entry) && ![dict exists $rerouted $name]} {
    lappend moved $name
  }
}
set start_sums [layer_sums $start_wires]
set end_sums [layer_sums $end_wires]
set layers [lsort -unique [concat [dict keys $start_sums] [dict keys $end_sums]]]
set wire_rows {}
foreach layer $layers {
  set old [expr {[dict exists $start_sums $layer] ? [dict get $start_sums $layer] : 0}]
  set new [expr {[dict exists $end_sums $layer] ? [dict get $end_sums $layer] : 0}]
  if {[string match "via *" $layer]} {
    lappend wire_rows [list "vias_[lindex $layer 1]" $old $new [expr {$new - $old}]]
  } else {
    lappend wire_rows [list $layer [format %.3f [um $old]] [format %.3f [um $new]] [format %.3f [um [expr {$new - $old}]]]]
  }
}

# REPORTS
set end_setup [worst_slack -max -corner slow]
set end_hold [worst_slack -min -corner fast]

set output [open $report_dir/metal_eco_spares.csv w]
puts $output "cell,kind,spare,group,master,x_um,y_um,to_centroid_um,to_farthest_pin_um,pins"
foreach row [concat $spare_rows $repair_rows] {
  puts $output [join $row ,]
}
close $output

set output [open $report_dir/metal_eco_wires.csv w]
puts $output "layer,before,after,added"
foreach row $wire_rows {
  puts $output [join $row ,]
}
close $output

set output [open $report_dir/metal_eco_nets.csv w]
puts $output "net,role,driver,setup_ss_before,setup_ff_before,hold_ss_before,hold_ff_before,setup_ss_routed,setup_ff_routed,hold_ss_routed,hold_ff_routed"
dict for {name role} $net_roles {
  set row [list $name $role [dict get $net_drivers $name]]
  set driver_now [expr {[$block findNet $name] eq "NULL" ? "NULL" : [net_driver [$block findNet $name]]}]
  if {$driver_now ne "NULL"} {
    lset row 2 [pin_name $driver_now]
  }
  foreach value [concat [dict get $before $name] [dict get $after $name]] {
    lappend row [expr {$value eq "" ? "" : [format %.1f $value]}]
  }
  puts $output [join $row ,]
}
close $output

set output [open $report_dir/metal_eco_layout.rpt w]
puts $output "change $change_file"
puts $output "start $::env(CIE_START_DB)"
puts $output [format "start setup_ss %.1f hold_ff %.1f" $start_setup $start_hold]
puts $output [format "routed setup_ss %.1f hold_ff %.1f" $end_setup $end_hold]
puts $output "cells added 0 removed 0 moved 0 resized 0"
puts $output "spares used [expr {[llength $cell_order] + [llength $repairs]}] ([llength $repairs] for repair)"
puts $output "nets rerouted [expr {[dict size $rerouted] + [llength $moved]}] ([dict size $rerouted] by the change,\
  [llength $moved] moved by the router)"
foreach entry $tap_lines {
  lassign $entry signal pin slack seen
  puts $output "tap $signal $pin setup_ss $slack of: $seen"
}
foreach entry $repairs {
  puts $output "repair [join $entry { }]"
}
foreach line $limits {
  puts $output "limit $line"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $output "rerouted $name"
}
foreach name [lsort $moved] {
  puts $output "moved $name"
}
close $output
utl::info FLW 2042 [format "Metal ECO: %d spares used, %d nets rerouted, %d moved by the router;\
  setup %.1f ps at SS, hold %.1f ps at FF." [expr {[llength $cell_order] + [llength $repairs]}] \
  [dict size $rerouted] [llength $moved] $end_setup $end_hold]
foreach line $limits {
  utl::warn FLW 2043 $line
}

# The flow's final report and GDS merge take it from the fill stage
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach stage {6_1_fill 6_final} {
  file copy -force $::env(CIE_START_SDC) $::env(RESULTS_DIR)/$stage.sdc
}
