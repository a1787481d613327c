# L-SHAPED CORE
# The core is the die polygon drawn in by the die-to-core margins, which the
# rows give on each side.
proc core_outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$y == [$die yMax] && $x > [$die xMin]} {
      set notch_x [expr {min($notch_x, $x)}]
    }
    if {$x == [$die xMax] && $y > [$die yMin]} {
      set notch_y [expr {min($notch_y, $y)}]
    }
  }
  set rows [$block getRows]
  set box [[lindex $rows 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set core_notch_x [expr {$notch_x - ([$die xMax] - $x1)}]
  set core_notch_y [expr {$notch_y - ([$die yMax] - $y1)}]
  return [dict create die_notch [list $notch_x $notch_y] \
    core [list $x0 $y0 $x1 $y1] core_notch [list $core_notch_x $core_notch_y]]
}

# UTILIZATION
# Standard cells (fillers aside) and macros over the L-shaped core
proc core_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [core_outline]
  lassign [dict get $outline core] x0 y0 x1 y1
  lassign [dict get $outline core_notch] notch_x notch_y
  set core_area [expr {(double($x1 - $x0) * ($y1 - $y0) - double($x1 - $notch_x) * ($y1 - $notch_y)) / ($dbu * $dbu)}]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [dict create cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# RUN ON ITS OWN
# With no design loaded, the DEF in CIE_DEF is read with the flow's LEFs.
if {[[ord::get_db] getChip] eq "NULL" && [info exists ::env(CIE_DEF)]} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CIE_DEF)
  set figures [core_utilization]
  puts [format "Utilization: cells %.1f um2, macros %.1f um2, L-shaped core %.1f um2, %.1f %%" \
    [dict get $figures cell_area] [dict get $figures macro_area] \
    [dict get $figures core_area] [dict get $figures utilization]]
}
