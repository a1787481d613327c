# FAULTS
# Each is printed, and the session exits 1 after the last check.
set faults 0
proc fault {message} {
  global faults
  puts "FAULT $message"
  incr faults
}

# LAYOUT
# Outline and pin names come from the routed DEF, read as text up to the
# end of its PINS section.
set def [open $::env(CIE_DEF)]
set def_dbu 0
set outline {}
set def_pins {}
set in_pins 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} {
    continue
  } elseif {[regexp {^DIEAREA (.*);} $line -> points]} {
    set outline [regexp -all -inline {\-?\d+} $points]
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) } $line -> name]} {
    lappend def_pins $name
  }
}
close $def
if {$def_dbu == 0 || [llength $outline] < 8 || [llength $def_pins] == 0} {
  puts "FAULT no UNITS, DIEAREA polygon or PINS in $::env(CIE_DEF)"
  exit 1
}

# ABSTRACT
read_lef $::env(CIE_TECH_LEF)
read_lef $::env(CIE_LEF)
set master [[ord::get_db] findMaster cie]
if {$master eq "NULL"} {
  puts "FAULT $::env(CIE_LEF) defines no macro cie"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set scale [expr {double($dbu) / $def_dbu}]
set polygon [lmap value $outline {expr {round($value * $scale)}}]

# POLYGON GEOMETRY
# Containment is tested on points just inside a box's corners, by ray
# crossing, and no outline corner may lie inside the box.
proc inside {polygon x y} {
  set count [expr {[llength $polygon] / 2}]
  set crossings 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $polygon [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
    set next [expr {($index + 1) % $count}]
    lassign [lrange $polygon [expr {2 * $next}] [expr {2 * $next + 1}]] x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

proc box_inside {polygon x0 y0 x1 y1} {
  foreach {x y} [list [expr {$x0 + 0.5}] [expr {$y0 + 0.5}] [expr {$x1 - 0.5}] [expr {$y0 + 0.5}] \
    [expr {$x1 - 0.5}] [expr {$y1 - 0.5}] [expr {$x0 + 0.5}] [expr {$y1 - 0.5}]] {
    if {![inside $polygon $x $y]} {
      return 0
    }
  }
  foreach {x y} $polygon {
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc polygon_area {polygon} {
  set count [expr {[llength $polygon] / 2}]
  set twice 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $polygon [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
    set next [expr {($index + 1) % $count}]
    lassign [lrange $polygon [expr {2 * $next}] [expr {2 * $next + 1}]] x1 y1
    set twice [expr {$twice + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($twice) / 2}]
}

set width [tcl::mathfunc::max {*}[lmap {x y} $polygon {set x}]]
set height [tcl::mathfunc::max {*}[lmap {x y} $polygon {set y}]]
set area [polygon_area $polygon]

# CLASS AND SIZE
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fault "size [$master getWidth] x [$master getHeight], the DEF's box is $width x $height"
}

# OBSTRUCTIONS
# Every routing layer but the open ones is blocked over exactly the L, and
# nothing is blocked outside it. The OVERLAP layer, where the technology
# has it, must give the L as well.
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![box_inside $polygon [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fault "obstruction on $layer at [$box xMin] [$box yMin] [$box xMax] [$box yMax] leaves the outline"
  }
  dict incr blocked $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set name [$layer getName]
  set covered [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : 0}]
  if {$name in $::env(CIE_OPEN_LAYERS)} {
    if {$covered > 0} {
      fault "open layer $name is obstructed"
    }
  } elseif {[$layer getType] eq "ROUTING" || ([$layer getType] eq "OVERLAP" && $::env(CIE_OVERLAP))} {
    if {$covered != $area} {
      fault "$name obstructs $covered of the outline's $area square units"
    }
  }
}
if {$::env(CIE_OVERLAP) && ![dict exists $blocked OVERLAP]} {
  fault "no OVERLAP outline was read"
}

# PINS
# West and east pass-through pins on M4 at the die's side edges, the rest
# on M5 at the south edge, and each west pin at the height of its east
# partner, so that abutted copies meet pin to pin. Supplies on M9 only.
set lef_pins {}
set spans {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] == 0} {
    fault "pin $name has no shape"
    continue
  }
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M9"} {
        fault "supply pin $name has a shape on [lindex $shape 0]"
      }
    }
    continue
  }
  if {[regexp {^(coord|ring)_w_} $name]} {
    set side west
  } elseif {[regexp {^(coord|ring)_e_} $name]} {
    set side east
  } else {
    set side south
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    switch $side {
      west {set ok [expr {$layer eq "M4" && $x0 == 0}]}
      east {set ok [expr {$layer eq "M4" && $x1 == $width}]}
      south {set ok [expr {$layer eq "M5" && $y0 == 0}]}
    }
    if {!$ok || ![box_inside $polygon $x0 $y0 $x1 $y1]} {
      fault "pin $name ($side) has a shape on $layer at $x0 $y0 $x1 $y1"
    }
  }
  if {$side ne "south"} {
    dict set spans $name [lmap shape $shapes {list [lindex $shape 2] [lindex $shape 4]}]
  }
}
foreach {west east} {coord_w_valid coord_e_valid coord_w_ready coord_e_ready ring_w_valid ring_e_valid} {
  dict set partners $west $east
}
for {set bit 0} {$bit < 64} {incr bit} {
  dict set partners "coord_w_data\[$bit\]" "coord_e_data\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set partners "ring_w_data\[$bit\]" "ring_e_data\[$bit\]"
}
dict for {west east} $partners {
  if {![dict exists $spans $west] || ![dict exists $spans $east]} {
    fault "pass-through pair $west and $east is incomplete"
  } elseif {[lsort [lmap span [dict get $spans $west] {lsort $span}]] ne [lsort [lmap span [dict get $spans $east] {lsort $span}]]} {
    fault "$west spans [dict get $spans $west], $east spans [dict get $spans $east]"
  }
}

set missing [lmap name $def_pins {expr {$name in $lef_pins ? [continue] : $name}}]
set extra [lmap name $lef_pins {expr {$name in $def_pins ? [continue] : $name}}]
if {[llength $missing] > 0 || [llength $extra] > 0} {
  fault "pins missing from the abstract: $missing; pins not in the layout: $extra"
}

puts [format "Abstract %s: %d pins, %d obstructed layers, outline %d points, %d faults" \
  $::env(CIE_LEF) [llength $lef_pins] [dict size $blocked] [expr {[llength $polygon] / 2}] $faults]
if {$faults > 0} {
  exit 1
}
