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
# The die is an L: a box of width over height r with the north-east notch
# (nx W by ny H) cut out. The core follows the die at the margin m on every
# edge, notch walls included, so its area is
#   (W - 2m)(H - 2m) - nx W ny H  with W = r H,
# which is solved for H at the target utilization. Given a polygon die, the
# router cuts the rows at the notch and keeps every layer out of it, the
# supply grid included.
set ratio $::env(CIE_ASPECT_RATIO)
lassign $::env(CIE_NOTCH) notch_x notch_y
set margin $::env(CIE_CORE_MARGIN)
set target [expr {($cell_area + $macro_area) / ($::env(CIE_UTILIZATION) / 100.0)}]

set a [expr {$ratio - $notch_x * $notch_y * $ratio}]
set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $target}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set width [expr {$ratio * $height}]

# Core sizes are whole sites and rows, so the rows fill the L exactly.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set core_width [snap [expr {$width - 2.0 * $margin}] $site_width]
set core_height [snap [expr {$height - 2.0 * $margin}] $row_height]
set notch_width [snap [expr {$notch_x * $width}] $site_width]
set notch_height [snap [expr {$notch_y * $height}] $row_height]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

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
puts [format "Floorplan: core L %.1f um2, utilization %.1f %%" \
  $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
