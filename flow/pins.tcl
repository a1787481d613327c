# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_y [$die yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x == [$die xMax] && $y > [$die yMin]} {
    set notch_y [expr {min($notch_y, $y)}]
  }
}

# Span of each edge that may hold pins. The east edge ends at the notch.
set edges [dict create \
  west [list [$die yMin] [$die yMax]] \
  east [list [$die yMin] $notch_y] \
  south [list [$die xMin] [$die xMax]]]

# PIN ORDER
# Every signal port is placed at the edge, layer and offset that the pin
# order file gives it. A line that does not read, an off-track offset or a
# port missing from the file stops the flow, because the automatic pin
# placement does not run after this script.
set order_path $::env(CIE_PIN_ORDER)
set order [open $order_path]
set header_seen 0
set number 0
set pins {}
while {[gets $order line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line ,]
  if {!$header_seen} {
    if {$line ne "pin,edge,layer,offset_um"} {
      utl::error FLW 901 "$order_path:$number: the header is not pin,edge,layer,offset_um."
    }
    set header_seen 1
    continue
  }
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
    utl::error FLW 902 "$order_path:$number: cannot read '$line'."
  }
  lappend pins $fields
}
close $order

proc on_track {layer_name position} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    return 0
  }
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  return [expr {[lsearch -exact -integer $tracks $position] >= 0}]
}

# PLACEMENT
set placed [dict create]
foreach pin $pins {
  lassign $pin name edge layer offset
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 903 "$name in $order_path is not a port of the design."
  }
  if {[dict exists $placed $name]} {
    utl::error FLW 904 "$name is listed twice in $order_path."
  }
  if {![dict exists $edges $edge]} {
    utl::error FLW 905 "$name is on edge '$edge'; pins go on the west, east or south edge."
  }
  set position [expr {round($offset * $dbu)}]
  lassign [dict get $edges $edge] low high
  if {$position < $low || $position > $high} {
    utl::error FLW 906 "$name at $offset um lies beyond the $edge edge."
  }
  if {![on_track $layer $position]} {
    utl::error FLW 907 "$name at $offset um is not on a track of $layer."
  }
  switch $edge {
    west {set location [list [$die xMin] $position]}
    east {set location [list [$die xMax] $position]}
    south {set location [list $position [$die yMin]]}
  }
  place_pin -pin_name $name -layer $layer -force_to_die_boundary \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
  dict set placed $name $edge
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 908 "[llength $missing] ports are missing from $order_path: [lrange $missing 0 9]"
}
utl::info FLW 909 "Placed [dict size $placed] pins from $order_path."
