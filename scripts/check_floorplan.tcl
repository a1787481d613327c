# SETTINGS
# Values are read from the flow's configuration files, in order, so that a
# later file overrides an earlier one; a setting that is missing fails.
set settings [dict create]
foreach path $::env(CIE_CONFIG) {
  set config [open $path]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    puts "FAIL: setting $name is missing from $::env(CIE_CONFIG)"
    exit 1
  }
  return [dict get $::settings $name]
}

# DESIGN
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CIE_DEF)
source [file join [file dirname [info script]] utilization.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc format_list {values} {
  return [join [lmap value $values {format %.3f $value}] " "]
}

set failures 0
set checks 0
proc check {passed message} {
  incr ::checks
  if {$passed} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Layer, via flag and box of each shape of a net's routed wire
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set walker [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lappend shapes [list via 1 [box_list $shape]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] 0 [box_list $shape]]
    }
  }
  return $shapes
}

# OUTLINE
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set outline [core_outline]
lassign [dict get $outline die_notch] notch_x notch_y
lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $outline core_notch] core_notch_x core_notch_y
set die_notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
set core_notch [list $core_notch_x $core_notch_y $core_x1 $core_y1]
lassign [setting CIE_NOTCH] notch_share_x notch_share_y
puts [format "Die box %.3f x %.3f um, core box (%.3f %.3f) (%.3f %.3f) um" [um $die_width] \
  [um $die_height] [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
puts [format "Notch of the die %.3f x %.3f um from (%.3f %.3f), of the core from (%.3f %.3f)" \
  [um [expr {[$die xMax] - $notch_x}]] [um [expr {[$die yMax] - $notch_y}]] [um $notch_x] \
  [um $notch_y] [um $core_notch_x] [um $core_notch_y]]

check [expr {[llength [[$block getDieAreaPolygon] getPoints]] == 6}] "the die is a polygon of six corners"

# The outline frozen for each footprint, in um: die box and north-east
# notch. These figures stand here on their own, so that a changed setting
# fails. Releases 1.0 to 2.0 have the footprint frozen with the RTL.
set frozen_outlines {
  release_1 {{0 0 214.488 134.190} {150.120 87.210 214.488 134.190}}
  compact {{0 0 191.808 119.880} {134.244 78.030 191.808 119.880}}
}
set footprint [expr {[dict exists $settings CIE_FOOTPRINT] ? [dict get $settings CIE_FOOTPRINT] : "release_1"}]
if {![dict exists $frozen_outlines $footprint]} {
  puts "FAIL: no frozen outline for the footprint $footprint"
  exit 1
}
lassign [dict get $frozen_outlines $footprint] frozen_die frozen_notch
puts "Footprint $footprint"
set placed_die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set placed_notch [list [um $notch_x] [um $notch_y] [um [$die xMax]] [um [$die yMax]]]
set same_outline 1
foreach placed [concat $placed_die $placed_notch] frozen [concat $frozen_die $frozen_notch] {
  if {abs($placed - $frozen) > 0.0005} {
    set same_outline 0
  }
}
check $same_outline [concat "the die is the frozen L: box ($frozen_die), notch ($frozen_notch) um;" \
  "placed box ([format_list $placed_die]), notch ([format_list $placed_notch])"]
check [expr {abs(double($die_width) / $die_height - [setting CIE_ASPECT_RATIO]) < 0.02}] \
  "the bounding box has width over height [setting CIE_ASPECT_RATIO]"
check [expr {abs(double([$die xMax] - $notch_x) / $die_width - $notch_share_x) < 0.01 &&
             abs(double([$die yMax] - $notch_y) / $die_height - $notch_share_y) < 0.01}] \
  "the north-east notch is $notch_share_x of the width and $notch_share_y of the height"

set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [box_list [$row getBBox]] $core_notch]} {
    incr rows_in_notch
  }
}
check [expr {$rows_in_notch == 0}] "no row enters the notch ($rows_in_notch do)"

set cells_in_notch 0
foreach inst [$block getInsts] {
  if {[overlaps [box_list [$inst getBBox]] $die_notch]} {
    incr cells_in_notch
  }
}
check [expr {$cells_in_notch == 0}] "no cell enters the notch ($cells_in_notch do)"

set wires_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box_list $shape] $die_notch]} {
        incr wires_in_notch
      }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[overlaps [lindex $shape 2] $die_notch]} {
      incr wires_in_notch
    }
  }
}
check [expr {$wires_in_notch == 0}] "no wire of the grid or of a signal enters the notch ($wires_in_notch do)"

# UTILIZATION
set figures [core_utilization]
puts [format "Utilization: cells %.1f um2, macros %.1f um2, L-shaped core %.1f um2, %.1f %%" \
  [dict get $figures cell_area] [dict get $figures macro_area] [dict get $figures core_area] \
  [dict get $figures utilization]]
check [expr {[dict get $figures utilization] <= [setting CIE_UTILIZATION_LIMIT]}] \
  "utilization over the L is at most [setting CIE_UTILIZATION_LIMIT] %"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts [dict create fakeram_256x128 0 fakeram7_256x32 0]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
check [expr {[llength $macros] == 8 && [dict get $counts fakeram_256x128] == 4 &&
             [dict get $counts fakeram7_256x32] == 4}] \
  "eight macros: four fakeram_256x128 and four fakeram7_256x32"

set halo [expr {round([setting CIE_MACRO_HALO] * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  puts [format "Macro %s %s at (%.3f %.3f) (%.3f %.3f)" $name [$inst getOrient] [um $x0] [um $y0] \
    [um $x1] [um $y1]]
  check [expr {[$inst getOrient] in {R0 MY}}] "$name is R0 or MY"
  check [expr {[$inst isFixed]}] "$name is fixed"
  check [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_notch_x && $y1 <= $core_y1}] \
    "$name lies in the west arm of the L-shaped core"
  set below_top 0
  foreach other $macros {
    lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
    # A macro under another stands one halo below it, give or take the
    # snap of its pins to the tracks: the gap keeps the lower end of the
    # upper macro's pin edge reachable.
    if {$oy0 >= $y1 && $oy0 - $y1 <= $halo + $dbu / 10 && $ox0 < $x1 && $x0 < $ox1} {
      set below_top 1
    }
  }
  check [expr {abs($y1 - $core_y1) <= $dbu / 2 || $below_top}] \
    "$name stands at the north edge of the core, or at most a halo under a macro that does"

  set instance_halo [$inst getHalo]
  check [expr {$instance_halo ne "NULL" && [$instance_halo xMin] >= $halo && [$instance_halo yMin] >= $halo &&
               [$instance_halo xMax] >= $halo && [$instance_halo yMax] >= $halo}] \
    "$name has a halo of [setting CIE_MACRO_HALO] um"
  set keep_out [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set intruders 0
  foreach other [$block getInsts] {
    if {$other ne $inst && ![[$other getMaster] isBlock] &&
        [overlaps [box_list [$other getBBox]] $keep_out]} {
      incr intruders
    }
  }
  set row_pieces 0
  foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $keep_out]} {
      incr row_pieces
    }
  }
  check [expr {$intruders == 0 && $row_pieces == 0}] \
    "no cell or row within the halo of $name ($intruders cells, $row_pieces rows)"
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# Facing pairs: every macro's pin edge (west in R0, east in MY) faces the
# pin edge of another macro across a channel at least as wide as planned.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    return [list east [$box xMax]]
  }
  return [list west [$box xMin]]
}
set channels {}
foreach inst $macros {
  lassign [pin_edge $inst] side edge
  set box [box_list [$inst getBBox]]
  set partner ""
  foreach other $macros {
    lassign [pin_edge $other] other_side other_edge
    lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
    if {$other eq $inst || $other_side eq $side || $oy1 <= [lindex $box 1] || $oy0 >= [lindex $box 3]} {
      continue
    }
    if {($side eq "east" && $other_edge > $edge) || ($side eq "west" && $other_edge < $edge)} {
      if {$partner eq "" || abs($other_edge - $edge) < abs([lindex [pin_edge $partner] 1] - $edge)} {
        set partner $other
      }
    }
  }
  set name [$inst getName]
  if {$partner eq ""} {
    check 0 "$name faces another macro across its pin channel"
    continue
  }
  set gap [um [expr {abs([lindex [pin_edge $partner] 1] - $edge)}]]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set planned [setting CIE_BANK_CHANNEL]
  } else {
    set planned [setting CIE_SMALL_CHANNEL]
  }
  check [expr {$gap >= $planned - 0.001}] \
    [format "%s faces %s across a pin channel of %.3f um (at least %s)" $name [$partner getName] $gap $planned]
  if {$side eq "east"} {
    set key [list $edge [lindex [pin_edge $partner] 1]]
    set bottom [expr {min([lindex $box 1], [lindex [box_list [$partner getBBox]] 1])}]
    if {[dict exists $channels $key]} {
      set bottom [expr {min($bottom, [dict get $channels $key])}]
    }
    dict set channels $key $bottom
  }
}

set east_bank 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set east_bank [expr {max($east_bank, [[$inst getBBox] xMax])}]
  }
}
check [expr {abs($east_bank - $core_notch_x) <= $dbu / 2}] "the banks stand against the notch wall"

# Keep-outs: a soft blockage at the lower end of every pin channel
set mouth [expr {round([setting CIE_CHANNEL_MOUTH] * $dbu)}]
dict for {channel bottom} $channels {
  lassign $channel west east
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_list [$blockage getBBox]] bx0 by0 bx1 by1
    if {[$blockage isSoft] && $bx0 <= $west && $bx1 >= $east && $by0 <= $bottom &&
        $by1 >= $bottom + $mouth} {
      set covered 1
    }
  }
  check $covered [format "the pin channel from %.3f to %.3f um has a soft keep-out at its mouth" \
    [um $west] [um $east]]
}

# PINS
proc pin_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return ""
}

set unplaced 0
set side_faults 0
set offset_faults 0
set pairs 0
set highest_side_pin 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [pin_of $name]
  if {$pin eq ""} {
    incr unplaced
    continue
  }
  lassign $pin layer x0 y0 x1 y1
  if {[regexp {^(coord|ring)_w_} $name]} {
    if {$layer ne "M4" || $x0 != [$die xMin] || $y1 > $notch_y} {
      puts "  $name: $layer ($x0 $y0) ($x1 $y1) is not on M4 at the west edge below the notch"
      incr side_faults
    }
    set highest_side_pin [expr {max($highest_side_pin, $y1)}]
    set twin [pin_of [regsub {_w_} $name {_e_}]]
    if {$twin ne ""} {
      incr pairs
      if {[lindex $twin 2] + [lindex $twin 4] != $y0 + $y1} {
        puts "  $name and its east twin differ in y"
        incr offset_faults
      }
    }
  } elseif {[regexp {^(coord|ring)_e_} $name]} {
    if {$layer ne "M4" || $x1 != [$die xMax] || $y1 > $notch_y} {
      puts "  $name: $layer ($x0 $y0) ($x1 $y1) is not on M4 at the east edge below the notch"
      incr side_faults
    }
    set highest_side_pin [expr {max($highest_side_pin, $y1)}]
  } elseif {$layer ne "M5" || $y0 != [$die yMin]} {
    puts "  $name: $layer ($x0 $y0) ($x1 $y1) is not on M5 at the south edge"
    incr side_faults
  }
}
check [expr {$unplaced == 0}] "every port has a pin ($unplaced have none)"
check [expr {$side_faults == 0}] "ports lie on their edges and layers ($side_faults do not)"
check [expr {$pairs == 75 && $offset_faults == 0}] \
  "the 75 west pins sit at the y of their east twins ($pairs pairs, $offset_faults differ)"
puts [format "West and east pins reach %.3f um, the notch starts at %.3f um" [um $highest_side_pin] [um $notch_y]]

proc south_x {pattern} {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set pin [pin_of [$bterm getName]]
      lappend xs [expr {([lindex $pin 1] + [lindex $pin 3]) / 2}]
    }
  }
  return [lsort -integer $xs]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set image [south_x img_*]
set result [south_x res_*]
set clock [south_x clk]
check [expr {[llength $image] == 72 && [lindex $image end] < $middle}] "the image bus lies in the south-west half"
check [expr {[llength $result] == 71 && [lindex $result 0] >= $notch_x}] "the result stream lies under the notch"
check [expr {abs($clock - $middle) <= round([setting CIE_PIN_PITCH] * $dbu)}] "clk enters at the middle of the south edge"
foreach name {rst_n ring_clk ring_rst_n} {
  check [expr {abs([south_x $name] - $middle) <= 5 * $dbu}] "$name lies within 5 um of the middle"
}

# SCAN CHAINS
proc driver_of {net} {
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

# Flops, latches and clock gates of the library, by name, since no Liberty
# is read here
proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# A cell with one signal input and one output passes a signal on (buffers,
# inverters, delay cells).
# The AND gates that hold the scan outputs low outside shift
proc output_gate {inst} {
  return [expr {[string match scan_out_gate_* [$inst getName]] &&
                [string match AND2* [[$inst getMaster] getName]]}]
}

proc pass_through {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![is_sequential $inst]}]
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_through $inst]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and outputs reached from a net through pass-through cells
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[output_gate $inst] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif {[pass_through $inst]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
check [expr {$plain_flops == 0}] "every flop is a scan flop ([llength $scan_flops] SDFH, $plain_flops others)"

set chain_count [setting CIE_SCAN_CHAINS]
set first_stage "(^|\[./\])([join [setting CIE_SYNC_FIRST_STAGES] |])(\[\$\[\]|_reg|$)"
set in_chain [dict create]
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "chain $chain has a scan input"
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] next stages after [llength $flops] flops"
      break
    }
    set load [lindex $loads 0]
    if {[$load getTypeName] eq "dbBTerm"} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[dict exists $in_chain [$inst getName]]} {
      set end "a loop at [$inst getName]"
      break
    }
    dict set in_chain [$inst getName] $chain
    lappend flops $inst
    lappend clocks [clock_port [[$inst findITerm CLK] getNet]]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open output at [$inst getName]"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  set wanted [expr {$chain == $chain_count - 1 ? "ring_clk" : "clk"}]
  check [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] (ends at $end)"
  check [expr {$clocks eq $wanted}] "chain $chain holds [llength $flops] flops, all on $wanted (clocks: $clocks)"
  if {[llength $flops] > 0} {
    set last [[lindex $flops end] getName]
    check [expr {![regexp $first_stage $last]}] "chain $chain does not end on a synchronizer's first stage ($last)"
  }
  if {$wanted eq "clk"} {
    lappend core_lengths [llength $flops]
  }
}
set core_lengths [lsort -integer $core_lengths]
check [expr {[llength $core_lengths] == $chain_count - 1 &&
             [lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
  "the clk chains are balanced (lengths $core_lengths)"
check [expr {[dict size $in_chain] == [llength $scan_flops]}] \
  "every scan flop is in a chain ([dict size $in_chain] of [llength $scan_flops])"

# The scan enable tree: from scan_en only buffers, inverters and scan enable
# pins. An SRAM clock gate (release 3.2) ties its own scan enable low and
# takes not scan_en into its enable, so its scan enable pin is left out of
# the count and the gates of its enable are allowed loads.
proc sram_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach iterm [$out getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc feeds_sram_gate {inst depth} {
  if {$depth == 0} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[sram_gate $load] && [[$iterm getMTerm] getName] eq "ENA"} {
        return 1
      }
      if {[feeds_sram_gate $load [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set pending [list [[$block findBTerm scan_en] getNet]]
set enables 0
set output_gates 0
set strangers 0
set gate_enables 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    } elseif {[output_gate $inst] && [[$iterm getMTerm] getName] eq "B"} {
      incr output_gates
    } elseif {[pass_through $inst]} {
      lappend pending [[$inst getFirstOutput] getNet]
    } elseif {[feeds_sram_gate $inst 2]} {
      incr gate_enables
    } else {
      incr strangers
    }
  }
}
set all_enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && ![sram_gate $inst]} {
    incr all_enables
  }
}
check [expr {$enables == $all_enables && $output_gates == $chain_count && $strangers == 0}] \
  "scan_en drives its own buffer tree to all $all_enables enable pins and the $chain_count scan output gates ($enables and $output_gates reached, $gate_enables SRAM gate enables, $strangers other loads)"

# ROUTING LAYERS
check [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signals are routed on M2 to M7 in the flow's settings"
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set allowed [lrange $routing_layers [lsearch $routing_layers M2] [lsearch $routing_layers M7]]
set stray 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes [wire_shapes $net]
  if {[llength $shapes] > 0} {
    incr routed
  }
  foreach shape $shapes {
    lassign $shape layer via
    if {!$via && $layer ni $allowed} {
      incr stray
    }
  }
}
check [expr {$stray == 0}] "no signal wire outside M2 to M7 ($routed routed nets, $stray stray shapes)"

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
