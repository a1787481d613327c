foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CIE_DEF)

# ROUTED LAYOUT
# All signal and clock wiring. The supply grid and the fillers would hide
# it, and a picture wider than this is over 200 kB.
if {![info exists ::env(CIE_MARKS)] || $::env(CIE_MARKS) eq ""} {
  save_image -width 440 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/*} false} \
    $::env(CIE_PICTURE)
} else {
  # MARKS
  # CIE_MARKS names a table of cells, one row a cell, with at least the
  # columns name and group (the spare cells' table: name, group, role,
  # kind, master, x_um, y_um, orient, clock). Each group's cells are boxed
  # and named on the picture: the layout is saved over a set area, the die
  # with a margin, and flow/picture_marks.py lays the boxes on it. A cell
  # missing from the layout counts by its x_um, y_um.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin [expr {0.03 * [$die dx] / $dbu}]
  set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
    [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
  # Wide enough to read the group names
  set unmarked $::env(REPORTS_DIR)/routed_unmarked.png
  save_image -width 800 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/*} false} \
    $unmarked

  set table [open $::env(CIE_MARKS)]
  set columns [split [string trim [gets $table]] ,]
  foreach column {name group} {
    if {[lsearch -exact $columns $column] < 0} {
      error "The marks table $::env(CIE_MARKS) has no column $column."
    }
  }
  set groups {}
  while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    foreach column $columns value [split [string trim $line] ,] {
      set row($column) $value
    }
    set inst [$block findInst $row(name)]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      set cell [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    } elseif {[info exists row(x_um)] && [info exists row(y_um)]} {
      puts "picture_routed: $row(name) is not in the layout; marked at its x_um, y_um"
      set cell [list $row(x_um) $row(y_um) $row(x_um) $row(y_um)]
    } else {
      error "picture_routed: $row(name) is not in the layout and has no x_um, y_um"
    }
    if {[dict exists $groups $row(group)]} {
      lassign [dict get $groups $row(group)] x0 y0 x1 y1 count
      lassign $cell cx0 cy0 cx1 cy1
      set cell [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] [expr {max($x1, $cx1)}] \
        [expr {max($y1, $cy1)}]]
      dict set groups $row(group) [concat $cell [expr {$count + 1}]]
    } else {
      dict set groups $row(group) [concat $cell 1]
    }
  }
  close $table

  set boxes $::env(REPORTS_DIR)/routed_marks.csv
  set out [open $boxes w]
  puts $out "group,x0_um,y0_um,x1_um,y1_um,cells"
  dict for {group box} $groups {
    puts $out [join [concat [list $group] $box] ,]
  }
  close $out
  puts "picture_routed: [dict size $groups] groups of marks in $boxes"
  exec python3 [file join [file dirname [file normalize [info script]]] picture_marks.py] --picture $unmarked \
    --area {*}$area --marks $boxes --out $::env(CIE_PICTURE) >@ stdout 2>@ stderr
}
