# CLOCKS
create_clock -name clk -period 888.88 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built and sources this file again once the tree is in.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# The flow sets CIE_SCAN_EN_FREE to leave the scan enable free, so that hold repair
# also sees the shift paths.
if {![info exists ::env(CIE_SCAN_EN_FREE)]} {
  # Functional mode holds scan shift off, which leaves the clock gates to their enables.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable, setup, in the flow only: the tester changes it only while both
  # clocks run at the shift speed, so its setup against the functional period
  # is not a path. Its hold stays timed.
  set_false_path -setup -from [get_ports scan_en]
}

# CORE CLOCK PORTS
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set coord_inputs [get_ports {coord_w_valid coord_w_data[*] coord_e_ready}]
set coord_outputs [get_ports {coord_w_ready coord_e_valid coord_e_data[*]}]
set south_inputs [get_ports [concat {img_valid img_ctrl[*] img_data[*] res_ready scan_en} $core_scan_in]]
set south_outputs [get_ports [concat {img_ready res_valid res_last res_keep[*] res_data[*]} $core_scan_out]]

# RING CLOCK PORTS
set ring_inputs [get_ports {ring_w_valid ring_w_data[*]}]
set ring_outputs [get_ports {ring_e_valid ring_e_data[*]}]
set ring_scan_in [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $coord_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $south_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $ring_scan_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n}]
set_load 3 $coord_outputs
set_load 3 $ring_outputs
set_load 10 $south_outputs
set_load 10 $ring_scan_out

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# West and east coordinates meet the abutted neighbour, the south ports a distant spine.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 $coord_inputs
set_input_delay {*}$outside -max 310 $coord_inputs
set_output_delay {*}$outside -min 0 $coord_outputs
set_output_delay {*}$outside -max 310 $coord_outputs
set_input_delay {*}$outside -min 0 $south_inputs
set_input_delay {*}$outside -max 440 $south_inputs
set_output_delay {*}$outside -min 0 $south_outputs
set_output_delay {*}$outside -max 440 $south_outputs

# Scan chain 15 runs on the ring clock.
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_input_delay {*}$ring_outside -max 440 $ring_scan_in
set_output_delay {*}$ring_outside -min 0 $ring_scan_out
set_output_delay {*}$ring_outside -max 440 $ring_scan_out

# RESETS
# Both resets are asynchronous at the pin and go only to the synchronizer of their
# own domain. Each pin is bounded by one period of its clock and has no hold check.
set_max_delay 888.88 -ignore_clock_latency -from [get_ports rst_n]
# Core reset pin, hold: the synchronizer may take either value at the first edge.
set_false_path -hold -from [get_ports rst_n]
# Ring reset pin, setup: bounded by one ring clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Ring reset pin, hold: the synchronizer may take either value at the first edge.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
# Toggles between the ring node and the core pass two-flop synchronizers, and the
# data beside them is captured only once the toggle has crossed. Each direction is
# bounded by one period of the core clock, the faster one, and has no hold check.
set_max_delay 888.88 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring to core, hold: the receiving flops sample asynchronously.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring, setup: bounded by one core clock period.
set_max_delay 888.88 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring, hold: the receiving flops sample asynchronously.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
