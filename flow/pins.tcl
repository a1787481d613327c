# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set notch_x $die_width
set notch_y $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$y == $die_height && $x > 0} {
    set notch_x [expr {min($notch_x, $x)}]
  }
  if {$x == $die_width && $y > 0} {
    set notch_y [expr {min($notch_y, $y)}]
  }
}
set pitch [expr {round($::env(CIE_PIN_PITCH) * $dbu)}]

proc on_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

proc place_edge_pin {name layer x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# WEST AND EAST EDGES
# Each west input sits at the y of its east output, so that abutted copies
# meet pin to pin. The column is centred on the east edge below the notch.
set pairs [list {ring_w_valid ring_e_valid}]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pairs [list "ring_w_data\[$bit\]" "ring_e_data\[$bit\]"]
}
lappend pairs {coord_w_valid coord_e_valid} {coord_w_ready coord_e_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pairs [list "coord_w_data\[$bit\]" "coord_e_data\[$bit\]"]
}
set span [expr {([llength $pairs] - 1) * $pitch}]
set y [on_track M4 [expr {($notch_y - $span) / 2}]]
foreach pair $pairs {
  lassign $pair west east
  place_edge_pin $west M4 0 $y
  place_edge_pin $east M4 $die_width $y
  incr y $pitch
}
if {$y - $pitch >= $notch_y} {
  utl::error FLW 901 "West and east pins reach above the notch."
}

# SOUTH EDGE
proc place_south_row {names first_x pitch} {
  set x [on_track M5 $first_x]
  foreach name $names {
    place_edge_pin $name M5 $x 0
    incr x $pitch
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Image bus near the south-west corner
set image [concat img_valid img_ready [bus img_ctrl 6] [bus img_data 64]]
place_south_row $image [expr {$die_width / 20}] $pitch

# Result stream under the notch
set result [concat res_valid res_ready res_last [bus res_keep 4] [bus res_data 64]]
set span [expr {([llength $result] - 1) * $pitch}]
place_south_row $result [expr {($notch_x + $die_width - $span) / 2}] $pitch

# Clocks and resets in the middle, clk at the centre
set middle [on_track M5 [expr {$die_width / 2}]]
set wide [expr {2 * $pitch}]
place_south_row {rst_n clk ring_clk ring_rst_n} [expr {$middle - $wide}] $wide

# Scan ports beside them
set scan_in [concat [bus scan_in 16] scan_en]
set first [expr {$middle - 2 * $wide - [llength $scan_in] * $pitch}]
place_south_row $scan_in $first $pitch
place_south_row [bus scan_out 16] [expr {$middle + 3 * $wide}] $pitch
