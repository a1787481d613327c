read_db $::env(CIE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# The writer blocks every layer in use over the bounding box, notch
# included. Its pins and layer list are kept, its obstructions replaced.
set raw $::env(CIE_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# OUTLINE
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  lappend outline [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# The L as rectangles, one band between each pair of corner heights
proc outline_rects {outline} {
  set heights [lsort -real -unique [lmap {x y} $outline {set y}]]
  set count [expr {[llength $outline] / 2}]
  set rects {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lrange $outline [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
      set next [expr {($index + 1) % $count}]
      lassign [lrange $outline [expr {2 * $next}] [expr {2 * $next + 1}]] x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend rects [list $left $low $right $high]
    }
  }
  return $rects
}
set rects [outline_rects $outline]

# OBSTRUCTIONS
# Every occupied layer is blocked over the L alone, so the notch stays free
# for the chip. The layers in CIE_OPEN_LAYERS hold nothing but the supply
# pins, and the chip routes and connects over the block there.
# The OVERLAP polygon gives the outline to tools that read it. It comes
# last because a technology LEF without an OVERLAP layer (the platform's
# has it commented out) drops the rest of the section after it.
set input [open $raw]
set text [read $input]
close $input
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  utl::error FLW 961 "The abstract $raw has no OBS section."
}
set layers [regexp -all -inline -line {^    LAYER (\S+) ;} [string range $text {*}$span]]
set obstructions "\n  OBS\n"
foreach {match layer} $layers {
  if {$layer in $::env(CIE_OPEN_LAYERS)} {
    continue
  }
  append obstructions "    LAYER $layer ;\n"
  foreach rect $rects {
    append obstructions "      RECT [join $rect { }] ;\n"
  }
}
append obstructions "    LAYER OVERLAP ;\n      POLYGON [join $outline { }] ;\n  END\n"

set output [open $::env(CIE_LEF) w]
puts -nonewline $output [string replace $text {*}$span $obstructions]
close $output
utl::info FLW 962 "Abstract $::env(CIE_LEF): [llength $rects] rectangles on each blocked layer,\
  open layers $::env(CIE_OPEN_LAYERS)."
