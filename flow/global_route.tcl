# HORIZONTAL CAPACITY
# The read data of the two eastern banks turns horizontal just below their
# pin channel. With the platform's 25% cut on every layer, two gcell edges
# there stayed over the cut capacity although tracks were still free, and
# detailed routing used those tracks without a violation. M4 and M6 get a
# smaller cut. It is set for routing only, so that placement still sees
# the platform's cut.
foreach layer {M4 M6} {
  set_global_routing_layer_adjustment $layer $::env(CIE_HORIZONTAL_ADJUSTMENT)
}

# PIN ESCAPE BANDS
# The pass-through buses leave the west and east edges on M4 at a 0.48 um
# pitch, two pins to a gcell, and turn there among the port registers. One
# gcell edge in the east band stayed a track over the cut capacity with
# tracks free. Within CIE_ESCAPE_DEPTH of each edge, across the span of
# its pins, M4 gets the smaller cut CIE_ESCAPE_ADJUSTMENT.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set depth [expr {round($::env(CIE_ESCAPE_DEPTH) * $dbu)}]
foreach edge {west east} {
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(coord|ring)_} [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {$edge eq "west" ? [$box xMin] > [$die xMin] : [$box xMax] < [$die xMax]} {
      continue
    }
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  if {[llength $low] == 0} {
    utl::error FLW 981 "No coordinate or ring pin was found on the $edge edge."
  }
  set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$low] - $depth / 4)}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$high] + $depth / 4)}]
  if {$edge eq "west"} {
    set x0 [$die xMin]
    set x1 [expr {[$die xMin] + $depth}]
  } else {
    set x0 [expr {[$die xMax] - $depth}]
    set x1 [$die xMax]
  }
  # The router applies a region's cut to every gcell that the region
  # touches, so a band edge inside a gcell gives that gcell the band's cut
  # on one side and the neighbour's on the other. With CIE_GCELL_PITCH set,
  # the inner edges are moved out to the gcell grid, which starts at the
  # die's origin.
  if {[info exists ::env(CIE_GCELL_PITCH)]} {
    set pitch [expr {round($::env(CIE_GCELL_PITCH) * $dbu)}]
    set y1 [expr {min([$die yMax], (($y1 + $pitch - 1) / $pitch) * $pitch)}]
    if {$edge eq "west"} {
      set x1 [expr {(($x1 + $pitch - 1) / $pitch) * $pitch}]
    } else {
      set x0 [expr {($x0 / $pitch) * $pitch}]
    }
  }
  set band [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  set_global_routing_region_adjustment $band -layer M4 -adjustment $::env(CIE_ESCAPE_ADJUSTMENT)
  utl::info FLW 982 "M4 cut $::env(CIE_ESCAPE_ADJUSTMENT) in the $edge pin escape band ([join $band { }]) um."
}

# BANK CHANNEL MOUTHS
# The banks' read data leaves their pin channels at the lower end and
# turns horizontal to the pixel selects within a few um. Below the banks,
# over CIE_CHANNEL_MOUTH and across the bank row, M4 and M6 get the same
# smaller cut as the escape bands.
set bank_x0 {}
set bank_x1 {}
set bank_y0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  lappend bank_x0 [$box xMin]
  lappend bank_x1 [$box xMax]
  lappend bank_y0 [$box yMin]
}
if {[llength $bank_x0] == 0} {
  utl::error FLW 983 "No fakeram_256x128 bank was found."
}
set mouth_top [tcl::mathfunc::min {*}$bank_y0]
set mouth [list [expr {double([tcl::mathfunc::min {*}$bank_x0]) / $dbu}] \
  [expr {double($mouth_top) / $dbu - $::env(CIE_CHANNEL_MOUTH)}] \
  [expr {double([tcl::mathfunc::max {*}$bank_x1]) / $dbu}] [expr {double($mouth_top) / $dbu}]]
foreach layer {M4 M6} {
  set_global_routing_region_adjustment $mouth -layer $layer -adjustment $::env(CIE_ESCAPE_ADJUSTMENT)
}
utl::info FLW 984 "M4 and M6 cut $::env(CIE_ESCAPE_ADJUSTMENT) below the banks ([join $mouth { }]) um."

# SETUP MARGIN
# The repair after global routing keeps the margin of the repair after the
# tree (flow/post_cts.tcl).
if {[info exists ::env(CIE_REPAIR_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(CIE_REPAIR_SETUP_MARGIN)
}
