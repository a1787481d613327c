# SRAM CLOCK GATES
# Each SRAM's clock pin is driven by its wrapper's gate. The RTL's ICGx1
# would take about 150 ps and 300 ps of slew at SS into the 25 fF pin,
# beyond the macro's slew table. Each gate is therefore sized up here and
# moved beside its macro's clock pin, just outside the halo, for detailed
# placement to legalize after the tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gate_master [[ord::get_db] findMaster $::env(CIE_SRAM_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 1201 "SRAM gate master $::env(CIE_SRAM_GATE_CELL) is not in the libraries."
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}

set gates 0
set gate_insts {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pin [$macro findITerm clk]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    utl::error FLW 1202 "SRAM [$macro getName] has no clock gate on its clock pin."
  }
  $gate swapMaster $gate_master

  # The tree builder would put a buffer of its own after the gate, which
  # left the macro pins up to 17 ps after the registers' mean at SS. The
  # gate drives the pin itself, so its net is kept from the tree builder.
  [$clock_pin getNet] setDoNotTouch 1

  # Beside the pin, on the side that the pin edge faces
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set halo [expr {round($::env(CIE_MACRO_HALO) * $dbu)}]
  set width [$gate_master getWidth]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $halo - $width}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set east [expr {$x > [$box xMin]}]
  set best {}
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1 site orient
    if {$east} {
      set row_x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
    } else {
      set row_x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
    }
    if {$row_x < $row_x0 || $row_x + $width > $row_x1 || abs($row_x - $x) > $dbu} {
      continue
    }
    set distance [expr {abs(($row_y0 + $row_y1) / 2 - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y0 $orient]
    }
  }
  if {$best eq {}} {
    utl::error FLW 1203 "No row beside the clock pin of [$macro getName]."
  }
  lassign $best distance x row_y0 orient
  $gate setOrient $orient
  $gate setLocation $x $row_y0
  $gate setPlacementStatus PLACED
  utl::info FLW 1204 [format "SRAM gate %s: %s at (%.3f, %.3f) um, pin at (%.3f, %.3f) um." \
    [$gate getName] [$gate_master getName] [expr {double($x) / $dbu}] [expr {double([lindex [$gate getOrigin] 1]) / $dbu}] \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  incr gates
  lappend gate_insts $gate
}
# Each gate's clock pin is asked for earlier than the registers by the
# first entry of CIE_SRAM_GATE_LATENCY (pattern, ps) that matches its name,
# for the gate's own delay into the macro pin.
foreach gate $gate_insts {
  set target ""
  foreach {pattern value} $::env(CIE_SRAM_GATE_LATENCY) {
    if {[string match $pattern [$gate getName]]} {
      set target $value
      break
    }
  }
  if {$target eq ""} {
    utl::error FLW 1207 "No latency target matches the SRAM gate [$gate getName]."
  }
  set_clock_latency $target [get_pins [$gate getName]/CLK]
  utl::info FLW 1208 "SRAM gate [$gate getName]: clock pin latency target $target ps."
}
utl::info FLW 1205 "SRAM gates: $gates sized to [$gate_master getName] and placed at their macros."

source $::env(DESIGN_DIR)/spare_cts.tcl
