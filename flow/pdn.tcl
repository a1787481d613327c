# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9 whose M9
# straps are the supply pins. M7 carries only the via stacks from M5 up to
# M8. Those stacks land on M6 where M5 crosses M8, so every M8 strap lies
# in a gap between M6 straps: offsets are strap centres, and the 2.412 um
# gap from 1.724 to 4.136 um above the core edge is centred at 1.85 um.
# The M8 pitch is a multiple of 2.7 um, which keeps the other gaps centred.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# CIE_M5_STRAP_PITCH, where set, narrows the M5 pitch, so that a cell
# row's M2 rail reaches a strap of each net in a shorter distance.
set m5_pitch [expr {[info exists ::env(CIE_M5_STRAP_PITCH)] ? $::env(CIE_M5_STRAP_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $m5_pitch -offset 0.3
# CIE_M6_STRAP_PITCH, where set, widens the M6 pitch to a multiple of
# 5.4 um, which keeps the M8 straps in the gaps; the M6 straps then give
# tracks back to the horizontal signal wires.
set m6_pitch [expr {[info exists ::env(CIE_M6_STRAP_PITCH)] ? $::env(CIE_M6_STRAP_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 1.85
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches wider than the LEF's keep V6 and V8 within the deck's spacing.
# A stack's M6 and M7 pads are as tall as its cut array, and the deck allows
# M6 at most 640 nm tall (M6.W.2), so a stack has eight rows (600 nm), not
# the twenty that the M8 strap would take.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAMs have their supply rails on M4, crossed by M5 straps. The grids
# keep half the placement halo around them, so that the core straps still
# reach the rails of the rows next to a macro. The macros draw about 70% of
# the power, so their straps are stacked straight up to the M8 straps above
# them, and pdngen leaves the core's M6 straps out over them. A 256x32
# macro is only 8.36 um wide and gets straps at half the pitch, or its few
# stacks would set the block's drop.
foreach {grid cells pitch} {bank fakeram_256x128 2.7 small fakeram7_256x32 1.35} {
  define_pdn_grid -name $grid -macro -voltage_domains CORE -cells $cells -orient {R0 MY} \
    -halo [expr {$::env(CIE_MACRO_HALO) / 2.0}]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -pitch $pitch -offset 1.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
}
