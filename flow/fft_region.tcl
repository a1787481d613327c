# FFT ENGINE REGION
# Placement try: FFT engine A's registers are kept in a region beside the
# registration macros, which its data comes from and goes to. Only the
# registers carry the engine's name in the flat netlist; its gates follow
# them by wire length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CIE_FFT_REGION) x0 y0 x1 y1
set region [odb::dbRegion_create $block fft_engine_a]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region fft_engine_a]
set count 0
foreach inst [$block getInsts] {
  if {[string match $::env(CIE_FFT_PATTERN) [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 1110 "FFT region: $count cells of $::env(CIE_FFT_PATTERN) in ($x0 $y0) ($x1 $y1) um."
source $::env(DESIGN_DIR)/spare_stitch.tcl
