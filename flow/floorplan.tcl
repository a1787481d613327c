# AREA OF THE NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die is an L, the box with its north-east notch cut out, at the
# figures frozen with the RTL. The core follows the die at the margin on
# every edge, notch walls included. Given a polygon die, the router cuts
# the rows at the notch and keeps every layer out of it, the supply grid
# included.
lassign $::env(CIE_DIE_SIZE) die_width die_height
lassign $::env(CIE_NOTCH_SIZE) notch_width notch_height
set margin $::env(CIE_CORE_MARGIN)

# The frozen figures must fall on whole sites and rows, so the rows fill
# the L exactly.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc whole_steps {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
foreach {value step what} [list $core_width $site_width "core width" $notch_width $site_width "notch width" \
                             $core_height $row_height "core height" $notch_height $row_height "notch height"] {
  if {![whole_steps $value $step]} {
    error "Floorplan: the $what of $value um is not a whole number of steps of $step um"
  }
}

set die_x1 [expr {$die_width - $notch_width}]
set die_y1 [expr {$die_height - $notch_height}]
set ::env(DIE_AREA) [list 0 0  $die_width 0  $die_width $die_y1  $die_x1 $die_y1 \
  $die_x1 $die_height  0 $die_height]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_x1 - $margin}]
set core_y1 [expr {$die_y1 - $margin}]
set core_x2 [expr {$die_width - $margin}]
set core_y2 [expr {$die_height - $margin}]
set ::env(CORE_AREA) [list $core_x0 $core_y0  $core_x2 $core_y0  $core_x2 $core_y1 \
  $core_x1 $core_y1  $core_x1 $core_y2  $core_x0 $core_y2]

set core_area [expr {$core_width * $core_height - $notch_width * $notch_height}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: die box %.3f x %.3f um, notch %.3f x %.3f um" \
  $die_width $die_height $notch_width $notch_height]
puts [format "Floorplan: core L %.1f um2, utilization %.1f %% (%.0f %% at the freeze)" \
  $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $::env(CIE_UTILIZATION)]
