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
estimate_parasitics -placement

# TIMING REPAIR
# Setup and hold at both corners, then the cells are legalized again.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
