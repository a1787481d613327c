# One layout for both speed grades, at 1,125 MHz: the low-power compact part's limits,
# on the layout that is closed at 1,250 MHz.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.88888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = "coord_*"                    # abutted neighbour, west and east
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ring_w_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ring_e_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"                          # south edge, distant spine
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORTS IN SCAN SHIFT

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT AND LATENCY

[[goal]]
figure = "lane_image_cycles"        # image period times lanes: 1,600 cycles at four lanes
value = "bench_image_cycles * bench_lanes"
max = 6400

[[goal]]
figure = "bench_latency_cycles"     # coordinate accepted to intensity out, no conflicts
max = 16

# OUTLINE: 80% OF THE 1,125 MHZ PART'S BOUNDING BOX, SAME PROPORTIONS

[[goal]]
figure = "die_area_um2"             # bounding box of the L: about 191.8 x 119.9 um, 1.6:1, notch 30% x 35%
min = 22950
max = 23050

# POWER AT TT ON THE WORKLOAD, MACROS' FIXED FIGURES INCLUDED

[[goal]]
figure = "power_mw"                 # the low-power compact part's goal
max = 50.0
