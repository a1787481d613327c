# SPARE CELLS
# The groups go in after the first global placement, which shows where the
# ring node, the status logic and the port registers lie, and before the
# chains are stitched, so that the spare flops join their strip's chain.
# Every spare is fixed (FIRM); spare cells and tie nets become dont_touch once the
# chains are stitched (flow/spare_stitch.tcl).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(CIE_SPARE_PREFIX)

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# FIRST GLOBAL PLACEMENT
# The same call that the chain step makes, which then finds every cell placed.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0
}

# GROUP CONTENT
set group_cells {}
set group_width 0
foreach {kind name} $::env(CIE_SPARE_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1101 "Spare master $name is not in the libraries."
  }
  lappend group_cells [list $kind $master]
  incr group_width [$master getWidth]
}

# The ring node's group may hold more cells than the others
set ring_cells $group_cells
set ring_width $group_width
if {[info exists ::env(CIE_SPARE_RING_GROUP)]} {
  set ring_cells {}
  set ring_width 0
  foreach {kind name} $::env(CIE_SPARE_RING_GROUP) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 1107 "Spare master $name is not in the libraries."
    }
    lappend ring_cells [list $kind $master]
    incr ring_width [$master getWidth]
  }
}
set tie_master [$db findMaster $::env(CIE_SPARE_TIE)]
if {$tie_master eq "NULL"} {
  utl::error FLW 1102 "Tie master $::env(CIE_SPARE_TIE) is not in the libraries."
}
incr group_width [$tie_master getWidth]
incr ring_width [$tie_master getWidth]
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}

# ROWS AND WHAT BLOCKS THEM
# Rows are cut around the macros' halos. Taps, end caps and any other
# fixed cell take their sites; placement blockages (the pin channel mouths)
# take every site that they overlap.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 $rows]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free intervals of a row: the row less every blocked box that overlaps it.
proc free_intervals {row blocked} {
  lassign $row x0 y0 x1 y1
  set cuts {}
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
      lappend cuts [list $bx0 $bx1]
    }
  }
  set free {}
  set start $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if {$cx0 > $start} {
      lappend free [list $start $cx0]
    }
    set start [expr {max($start, $cx1)}]
  }
  if {$start < $x1} {
    lappend free [list $start $x1]
  }
  return $free
}

# Best legal place for a group of the given width near a target: the
# nearest free stretch of any row within reach, aligned to the sites.
proc find_place {target width rows blocked reach} {
  lassign $target tx ty
  set best {}
  set best_distance 1e18
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site
    set cy [expr {($y0 + $y1) / 2}]
    if {abs($cy - $ty) > $reach} {
      continue
    }
    foreach interval [free_intervals $row $blocked] {
      lassign $interval a b
      set first [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$x0 + (($b - $width - $x0) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set x [expr {$x0 + round(($tx - $width / 2.0 - $x0) / $site) * $site}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {hypot($x + $width / 2.0 - $tx, $cy - $ty)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y0 $orient [expr {$x + $width}] $y1]
      }
    }
  }
  return $best
}

# FREE SITES FOR COVERAGE
# Sample points every 2 um along the free stretches of every row; the
# reach of the groups is judged on them.
set samples {}
set step [expr {2 * $dbu}]
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set cy [expr {($y0 + $y1) / 2}]
  foreach interval [free_intervals $row $blocked] {
    lassign $interval a b
    for {set x [expr {$a + $step / 2}]} {$x < $b} {incr x $step} {
      lappend samples [list $x $cy]
    }
  }
}

# TARGETS FOR THE SPECIAL GROUPS
proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

proc is_flop {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Ring node: its registers on ring_clk that are not pass-through registers
# Status logic: the core configuration's registers
set ring_flops {}
set status_flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_ring_node.* $name] && ![matches_any $name $::env(CIE_PASS_THROUGH_RING_CLK)]} {
    lappend ring_flops $inst
  } elseif {[string match u_core_config.* $name]} {
    lappend status_flops $inst
  }
}
if {[llength $ring_flops] == 0 || [llength $status_flops] == 0} {
  utl::error FLW 1103 "No ring node or core configuration registers found for the spare groups."
}

# Port registers: flops that a port reaches through buffers and inverters
# only, grouped by the edge of the port. Clock, reset and scan ports are
# left out, since their loads are everywhere.
proc port_flops {net} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 4 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return [lsort -unique $found]
}

set die [$block getDieArea]
set edge_flops [dict create west {} east {} south {} north {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[matches_any $name $::env(CIE_SPARE_SKIP_PORTS)] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  dict lappend edge_flops $edge {*}[port_flops [$bterm getNet]]
}

# Each edge's port registers split where they leave a gap of more than the
# group reach along the edge, one group for every cluster of 8 or more.
set reach [expr {round($::env(CIE_SPARE_REACH) * $dbu)}]
set special {}
lappend special [list r [centroid $ring_flops] ring_clk ring]
lappend special [list g [centroid $status_flops] clk core]
foreach edge {west east south north} {
  set flops [lsort -unique [dict get $edge_flops $edge]]
  if {[llength $flops] == 0} {
    continue
  }
  set axis [expr {$edge in {west east} ? 1 : 0}]
  set keyed [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [centroid [list $inst]] $axis]}]]
  set cluster {}
  set previous {}
  foreach entry [concat $keyed [list {}]] {
    if {$entry eq {} || ($previous ne {} && [lindex $entry 1] - $previous > $reach)} {
      if {[llength $cluster] >= 8} {
        set role [expr {$edge in {west east} ? "pass" : "edge"}]
        set kind [expr {$edge in {west east} ? "p" : "e"}]
        lappend special [list $kind [centroid $cluster] clk $role]
      }
      set cluster {}
    }
    if {$entry ne {}} {
      lappend cluster [lindex $entry 0]
      set previous [lindex $entry 1]
    }
  }
}

# GRID TARGETS
# A regular grid over the core, with a finer pitch in the band below the
# macros, where the lanes, the FFT engines and the port logic sit. A grid
# point that lies in a macro or a keep-out moves to the nearest free sample
# within half a pitch, or is dropped. Points near a special group are
# dropped too.
set core [$block getCoreArea]
lassign $::env(CIE_SPARE_PITCH) pitch_x pitch_y
lassign $::env(CIE_SPARE_BAND) band_top band_pitch_x band_pitch_y
set grid {}
foreach {y_low y_high px py} [list [$core yMin] [expr {round($band_top * $dbu)}] $band_pitch_x $band_pitch_y \
                                  [expr {round($band_top * $dbu)}] [$core yMax] $pitch_x $pitch_y] {
  set px [expr {round($px * $dbu)}]
  set py [expr {round($py * $dbu)}]
  set rows_in_band [expr {max(1, round(double($y_high - $y_low) / $py))}]
  set row_pitch [expr {double($y_high - $y_low) / $rows_in_band}]
  set columns [expr {max(1, round(double([$core xMax] - [$core xMin]) / $px))}]
  set column_pitch [expr {double([$core xMax] - [$core xMin]) / $columns}]
  for {set j 0} {$j < $rows_in_band} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend grid [list [expr {round([$core xMin] + ($i + 0.5) * $column_pitch)}] \
        [expr {round($y_low + ($j + 0.5) * $row_pitch)}] $px]
    }
  }
}

proc nearest {point candidates} {
  lassign $point x y
  set best {}
  set best_distance 1e18
  foreach candidate $candidates {
    set distance [expr {hypot([lindex $candidate 0] - $x, [lindex $candidate 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  return [list $best $best_distance]
}

set targets {}
foreach entry $special {
  lappend targets $entry
}
set merge [expr {round($::env(CIE_SPARE_MERGE) * $dbu)}]
foreach point $grid {
  lassign [nearest $point $samples] sample distance
  if {$sample eq {} || $distance > [lindex $point 2] / 2} {
    continue
  }
  lassign [nearest $sample [lmap entry $special {lindex $entry 1}]] near near_distance
  if {$near_distance < $merge} {
    continue
  }
  lappend targets [list g [lrange $sample 0 1] clk core]
}

# COVERAGE
# Groups are added at the worst-served sample until every sample lies
# within the reach of a group.
proc worst_sample {samples points} {
  set worst {}
  set worst_distance -1
  foreach sample $samples {
    set distance [lindex [nearest $sample $points] 1]
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst $sample
    }
  }
  return [list $worst $worst_distance]
}

while {1} {
  lassign [worst_sample $samples [lmap entry $targets {lindex $entry 1}]] worst distance
  if {$distance <= $reach} {
    break
  }
  lappend targets [list g $worst clk core]
}

# PLACEMENT AND CONNECTION
set tie_reach [expr {round(20 * $dbu)}]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set plan [open $::env(REPORTS_DIR)/spare_plan.csv w]
puts $plan "name,group,role,kind,master,x_um,y_um,orient,clock"
set counts [dict create]
set placed_centres {}
set serial [dict create]
foreach target $targets {
  lassign $target letter point clock role
  dict incr serial $letter
  set group [format "%s%02d" $letter [dict get $serial $letter]]
  set width [expr {$role eq "ring" ? $ring_width : $group_width}]
  set place [find_place $point $width $rows $blocked $tie_reach]
  if {$place eq {}} {
    utl::error FLW 1104 "No free row stretch for spare group $group near ([um [lindex $point 0]], [um [lindex $point 1]]) um."
  }
  lassign $place x y orient x_end y_top
  lappend blocked [list $x $y $x_end $y_top]
  lappend placed_centres [list [expr {($x + $x_end) / 2}] [expr {($y + $y_top) / 2}]]

  set tie_net [odb::dbNet_create $block "${prefix}${group}_tie_net"]
  set cells [concat [list [list tie $tie_master]] [expr {$role eq "ring" ? $ring_cells : $group_cells}]]
  set kind_index [dict create]
  foreach cell $cells {
    lassign $cell kind master
    dict incr kind_index $kind
    set name [expr {$kind eq "tie" ? "${prefix}${group}_tie" : "${prefix}${group}_${kind}_[expr {[dict get $kind_index $kind] - 1}]"}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cell_clock ""
    if {$kind eq "tie"} {
      [$inst findITerm $tie_pin] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect [dict get $clock_nets $clock]
          set cell_clock $clock
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $scan_enable
        } else {
          $iterm connect $tie_net
        }
      }
    }
    dict incr counts $kind
    puts $plan [format "%s,%s,%s,%s,%s,%.3f,%.3f,%s,%s" $name $group $role $kind [$master getName] \
      [um $x] [um $y] $orient $cell_clock]
    set x [expr {$x + [$master getWidth]}]
  }
}
close $plan

lassign [worst_sample $samples $placed_centres] worst distance
utl::info FLW 1105 [format "Spare cells: %d groups, %s; farthest free site %.1f um from a group." \
  [llength $targets] [join [lmap {kind count} $counts {string cat $count " " $kind}] ", "] [um $distance]]
