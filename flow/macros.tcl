# CORE GEOMETRY
# The top row ends at the notch wall, the east end of the west arm.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_row [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set wall [expr {double([[$top_row getBBox] xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc width_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

proc height_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([[$inst getMaster] getHeight]) / $dbu}]
}

# place_macro moves a macro until its pins sit on their routing tracks, so
# each macro is given the nearest y on that grid at or below the wanted one,
# and none rises above the core.
proc on_track_below {inst y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set tracks [[$block findTrackGrid [$shape getTechLayer]] getGridY]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set steps [expr {int(floor((round($y * $dbu) + $offset - $origin) / double($step)))}]
  return [expr {double($origin + $steps * $step - $offset) / $dbu}]
}

set banks [macros_of fakeram_256x128]
set registration [macros_of fakeram7_256x32]
if {[llength $banks] != 4 || [llength $registration] != 4} {
  utl::error FLW 911 "Expected four fakeram_256x128 and four fakeram7_256x32 macros."
}

# PIXEL BANKS
# Two facing pairs, west to east, the last bank against the notch wall.
# Their pins are on M4 along the west edge in R0, so a pair is MY then R0
# with the pin channel between them, and the pairs meet back to back.
# The read data, at the lower end of each pin edge, faces the logic below.
set macro_row {}
set x $wall
foreach {east_bank west_bank} [lreverse $banks] {
  set x [expr {$x - [width_of $east_bank]}]
  lappend macro_row [list $east_bank R0 $x [expr {$top - [height_of $east_bank]}]]
  set x [expr {$x - $::env(CIE_BANK_CHANNEL) - [width_of $west_bank]}]
  lappend macro_row [list $west_bank MY $x [expr {$top - [height_of $west_bank]}]]
}
set banks_west $x

# REGISTRATION MACROS
# Two columns of two, facing across their own channel, west of the banks.
# The two macros of a column stand one halo apart: abutted, the lowest pin
# of the upper one (rd_out[0], 48 nm above its edge) can't be reached
# without breaking M4 spacing to the lower one.
set east_column [lrange $registration 2 3]
set west_column [lrange $registration 0 1]
set x [expr {$banks_west - [width_of [lindex $east_column 0]]}]
set y $top
foreach inst $east_column {
  set y [expr {$y - [height_of $inst]}]
  lappend macro_row [list $inst R0 $x $y]
  set y [expr {$y - $::env(CIE_MACRO_HALO)}]
}
set x [expr {$x - $::env(CIE_SMALL_CHANNEL) - [width_of [lindex $west_column 0]]}]
set y $top
foreach inst $west_column {
  set y [expr {$y - [height_of $inst]}]
  lappend macro_row [list $inst MY $x $y]
  set y [expr {$y - $::env(CIE_MACRO_HALO)}]
}

# PLACEMENT AND HALOS
set halo [expr {round($::env(CIE_MACRO_HALO) * $dbu)}]
foreach entry $macro_row {
  lassign $entry inst orient x y
  set y [on_track_below $inst $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  $inst setHalo $halo $halo $halo $halo
}

# PIN CHANNEL MOUTHS
# The placer packs logic into the lower ends of the pin channels, where the
# read data leaves them, and global routing then overflows there. A soft
# blockage keeps global placement out of each mouth and still lets
# legalization and repair use it.
set channels [list [lrange $banks 0 1] [lrange $banks 2 3] [list $west_column $east_column]]
set index 0
foreach channel $channels {
  lassign $channel west_side east_side
  set channel_west 0
  set channel_east [[$block getDieArea] xMax]
  set bottom [[$block getDieArea] yMax]
  foreach inst $west_side {
    set channel_west [expr {max($channel_west, [[$inst getBBox] xMax])}]
    set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
  }
  foreach inst $east_side {
    set channel_east [expr {min($channel_east, [[$inst getBBox] xMin])}]
    set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
  }
  set bottom [expr {double($bottom) / $dbu}]
  create_blockage -soft -region [list [expr {double($channel_west) / $dbu}] $bottom \
    [expr {double($channel_east) / $dbu}] [expr {$bottom + $::env(CIE_CHANNEL_MOUTH)}]]

  # CIE_CHANNEL_SOFT, where set, gives a height for each channel in the
  # order above (0 for none): a second soft blockage of that height above
  # the mouth keeps global placement out of the channel's lower part too,
  # where the macros' pin wiring runs down to the mouth.
  if {[info exists ::env(CIE_CHANNEL_SOFT)]} {
    set height [lindex $::env(CIE_CHANNEL_SOFT) $index]
    if {$height > 0} {
      create_blockage -soft -region [list [expr {double($channel_west) / $dbu}] \
        [expr {$bottom + $::env(CIE_CHANNEL_MOUTH)}] [expr {double($channel_east) / $dbu}] \
        [expr {$bottom + $::env(CIE_CHANNEL_MOUTH) + $height}]]
    }
  }
  incr index
}
