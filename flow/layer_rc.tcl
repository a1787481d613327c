# M8 AND M9
# The platform gives the mesh layers no resistance, which stops the drop
# analysis of the final report (PSM-0021). The values are the extraction
# rules' resistance per um at the layers' minimum width, in kohm. The drop
# analysis reads the database's resistance per square, which is set from
# the same figures, since not every version of the command converts it.
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach {layer_name resistance} {M8 8.44656e-3 M9 8.89465e-3} {
  set_layer_rc -layer $layer_name -resistance $resistance
  set layer [$tech findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  $layer setResistance [expr {$resistance * 1000.0 * $width}]
  puts [format "%s: %.3f ohm per square" $layer_name [$layer getResistance]]
}
