foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CIE_DEF)

# GLOBAL ROUTE
# The router's guides are not in the DEF, so the layout is routed again
# here with the platform's and the project's capacity settings. The map is
# this route's, not the router's own, and can differ from it in a few gcells.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion

# HEAT MAP
# The router's congestion heat map, one row a gcell (x0, y0, x1, y1 in um,
# usage in %). flow/picture_ir.py draws the picture from it, with the
# macros, the notch and a colour scale. The map is filled only when the
# viewer draws it, so the viewer's own picture of it is saved beside the
# table, without a legend.
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  [file rootname $::env(CIE_CONGESTION_CSV)].png
gui::dump_heatmap Routing $::env(CIE_CONGESTION_CSV)

# REGIONS
# Usage of the gcells in the places that the floorplan rules name: the
# west and east pin fronts, the pin channels between facing macros, the
# band below the banks, and the chain's way past the notch wall.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set banks {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend banks $inst
    }
  }
}
set bank_x0 [tcl::mathfunc::min {*}[lmap inst $banks {expr {[[$inst getBBox] xMin]}}]]
set bank_x1 [tcl::mathfunc::max {*}[lmap inst $banks {expr {[[$inst getBBox] xMax]}}]]
set bank_y0 [tcl::mathfunc::min {*}[lmap inst $banks {expr {[[$inst getBBox] yMin]}}]]
set macro_x0 [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getBBox] xMin]}}]]
set macro_y0 [tcl::mathfunc::min {*}[lmap inst $macros {expr {[[$inst getBBox] yMin]}}]]

set side_y0 [$die yMax]
set side_y1 [$die yMin]
foreach bterm [$block getBTerms] {
  if {[regexp {^(coord|ring)_[we]_} [$bterm getName]]} {
    set box [$bterm getBBox]
    set side_y0 [expr {min($side_y0, [$box yMin])}]
    set side_y1 [expr {max($side_y1, [$box yMax])}]
  }
}
# The notch floor is the top of the highest row that reaches the east edge.
set core_east [[$block getCoreArea] xMax]
set notch_floor [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] >= $core_east} {
    set notch_floor [expr {max($notch_floor, [$box yMax])}]
  }
}
set front [expr {round(10.0 * $dbu)}]
set regions [list \
  "west pin front" [list [$die xMin] $side_y0 [expr {[$die xMin] + $front}] $side_y1] \
  "east pin front" [list [expr {[$die xMax] - $front}] $side_y0 [$die xMax] $side_y1] \
  "band below the banks" [list $bank_x0 [$die yMin] $bank_x1 $bank_y0] \
  "south-west, below the registration macros" [list [$die xMin] [$die yMin] $bank_x0 $macro_y0] \
  "past the notch wall" [list [expr {$bank_x1 - $front}] [$die yMin] [expr {$bank_x1 + $front}] $bank_y0] \
  "under the notch" [list $bank_x1 [$die yMin] [$die xMax] $notch_floor]]

# Pin channels: the gaps between the macro columns of the row
set spans [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set reach [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  lassign $span x0 x1
  if {$x0 > $reach} {
    lappend regions [format "channel %.1f to %.1f" [um $reach] [um $x0]] [list $reach $bank_y0 $x0 [$die yMax]]
  }
  set reach [expr {max($reach, $x1)}]
}

set cells {}
set csv [open $::env(CIE_CONGESTION_CSV)]
gets $csv header
while {[gets $csv line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  lappend cells [list [expr {($x0 + $x1) / 2.0 * $dbu}] [expr {($y0 + $y1) / 2.0 * $dbu}] $value]
}
close $csv
if {[llength $cells] == 0} {
  error "The congestion map $::env(CIE_CONGESTION_CSV) holds no gcells."
}

set report [open $::env(CIE_CONGESTION_REPORT) w]
puts $report "region x0_um y0_um x1_um y1_um gcells mean_pct max_pct over_90_pct over_100_pct"
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set count 0
  set sum 0.0
  set most 0.0
  set over_90 0
  set over_100 0
  foreach cell $cells {
    lassign $cell x y value
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr count
      set sum [expr {$sum + $value}]
      set most [expr {max($most, $value)}]
      incr over_90 [expr {$value > 90}]
      incr over_100 [expr {$value > 100}]
    }
  }
  set mean [expr {$count ? $sum / $count : 0.0}]
  puts $report [format "\"%s\" %.1f %.1f %.1f %.1f %d %.1f %.1f %d %d" $name [um $x0] [um $y0] [um $x1] [um $y1] \
    $count $mean $most $over_90 $over_100]
}
close $report
