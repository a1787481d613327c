# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# SDC reads off the tree once clock_tree_built is set. The flow's SDC_FILE
# is unset in this step, so the path comes in CIE_SDC.
set ::clock_tree_built 1
source $::env(CIE_SDC)

# SRAM HOLD
# Extra hold uncertainty at the SRAMs' clock pins, for repair only. The
# written SDC carries it on to global routing; the stage reports take it
# off again.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set_clock_uncertainty -hold $::env(CIE_MACRO_HOLD_UNCERTAINTY) $sram_clock_pins

# PORT HOLD
# Input ports meet the next copy or the spine, and flat timing of the
# abutted copies reads hold a few ps worse than the block alone. Repair
# sees every input's minimum delay lowered by the margin, on the SDC's own
# reference; the stage reports read the SDC again.
set port_hold_margin [expr {-1.0 * $::env(CIE_PORT_HOLD_MARGIN)}]
set_input_delay {*}$outside -min $port_hold_margin [concat $coord_inputs $south_inputs]
set_input_delay {*}$ring_outside -min $port_hold_margin [concat $ring_inputs $ring_scan_in]
estimate_parasitics -placement

# SETUP MARGIN
# CIE_REPAIR_SETUP_MARGIN, where set, becomes the setup margin of repair
# from here on, after the tree and after global routing
# (flow/global_route.tcl). It is not set as the flow's own margin, which
# the repair at the floorplan also reads: there a 35 ps margin swapped
# most flops to RVT.
if {[info exists ::env(CIE_REPAIR_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(CIE_REPAIR_SETUP_MARGIN)
}

# TIMING REPAIR
# Setup and hold at both corners, then the cells are legalized again.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
