# CLOCKS
# As in functional mode, both copies see each edge at the same time, each
# view carries its own insertion delay, and the clocks are propagated over
# the top's wiring, which has no delay. Both clocks run at the shift period.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift holds the enable high, as it was when the views were written.
set_case_analysis 1 [get_ports scan_en]

# DERATES
# The views' clock-to-output arcs are nominal and take the top's 5% here,
# clock latency included. Their setup and hold arcs were written with the
# block's own 5% on data and clock and take no more.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
