# CLOCKS
create_clock -name clk -period 888.88 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# Functional mode holds scan shift off, which leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {coord_w_valid coord_w_data[*] coord_e_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ring_w_valid ring_w_data[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {img_valid img_ctrl[*] img_data[*] res_ready scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n}]
set_load 3 [get_ports {coord_w_ready coord_e_valid coord_e_data[*]}]
set_load 3 [get_ports {ring_e_valid ring_e_data[*]}]
set_load 10 [get_ports {img_ready res_valid res_last res_keep[*] res_data[*] scan_out[*]}]

# PORT BUDGETS
# The delays count from the clock ports and hold at SS. The block's budgets
# count from the mean clock arrival at its registers, which at SS is
# 198.115 ps early and 232.464 ps late after clk, and 66.965 ps early and
# 79.225 ps late after ring_clk. An input's -max is its budget plus the late
# arrival and its -min the early arrival. An output's -max is its budget
# less the late arrival and its -min the early arrival, negated. The
# arrivals belong to the routed layout that they were measured on, and
# check_integration_sdc reports them for each new one.

# Coordinates, 310 ps outside for the abutted neighbour
set_input_delay -clock clk -min 198.115 [get_ports {coord_w_valid coord_w_data[*] coord_e_ready}]
set_input_delay -clock clk -max 542.464 [get_ports {coord_w_valid coord_w_data[*] coord_e_ready}]
set_output_delay -clock clk -min -198.115 [get_ports {coord_w_ready coord_e_valid coord_e_data[*]}]
set_output_delay -clock clk -max 77.536 [get_ports {coord_w_ready coord_e_valid coord_e_data[*]}]

# South ports, 440 ps outside for the distant spine
set_input_delay -clock clk -min 198.115 [get_ports {img_valid img_ctrl[*] img_data[*] res_ready scan_en}]
set_input_delay -clock clk -max 672.464 [get_ports {img_valid img_ctrl[*] img_data[*] res_ready scan_en}]
set_input_delay -clock clk -min 198.115 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -clock clk -max 672.464 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay -clock clk -min -198.115 [get_ports {img_ready res_valid res_last res_keep[*] res_data[*]}]
set_output_delay -clock clk -max 207.536 [get_ports {img_ready res_valid res_last res_keep[*] res_data[*]}]
set_output_delay -clock clk -min -198.115 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -clock clk -max 207.536 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Register ring, 4 ns outside
set_input_delay -clock ring_clk -min 66.965 [get_ports {ring_w_valid ring_w_data[*]}]
set_input_delay -clock ring_clk -max 4079.225 [get_ports {ring_w_valid ring_w_data[*]}]
set_output_delay -clock ring_clk -min -66.965 [get_ports {ring_e_valid ring_e_data[*]}]
set_output_delay -clock ring_clk -max 3920.775 [get_ports {ring_e_valid ring_e_data[*]}]

# Scan chain 15 runs on the ring clock, 440 ps outside.
set_input_delay -clock ring_clk -min 66.965 [get_ports {scan_in[15]}]
set_input_delay -clock ring_clk -max 519.225 [get_ports {scan_in[15]}]
set_output_delay -clock ring_clk -min -66.965 [get_ports {scan_out[15]}]
set_output_delay -clock ring_clk -max 360.775 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asynchronous at the pin and go only to the synchronizer of their
# own domain. Each pin is bounded by one period of its clock and has no hold check.
# Each pin also has an input delay of 0 at its own clock, so that the timer counts
# the synchronizer's first flop as constrained. The bound replaces its setup check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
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
