include = ["signoff/cie.limits.toml", "signoff/cie_eco_frozen.toml"]
design = "build/eco/reset_handshake/src/design.json"

[files]
synth = "build/eco/reset_handshake/synth/cie.v"
def = "build/eco/reset_handshake/final/cie.def"
gds = "build/eco/reset_handshake/final/cie.gds"

# ECO TARGETS
# Set from the netlist difference of the patch before its first layout
# run: 150 cells copied, 141 left dead and 357 nets touched. The cells
# allow 30 for repair buffers; the nets allow 40% for neighbours that the
# router takes up again. No unchanged cell may move.
[[goal]]
figure = "cells_added"
max = 180

[[goal]]
figure = "cells_removed"
max = 170

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cie_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the scan outputs low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["img_ctrl[5]"]
reason = "reserved bit of the image bus control word; the interface gives it as 0 and nothing reads it"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by plain flops in its own domain (u_core_reset, u_ring_reset)"

# RING TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_in_reset", "u_ring_node.core_reset_seen", "u_ring_node.config_toggle", "u_ring_node.status_seen"]
to = ["u_core_config.u_ring_flag_sync.stage1", "u_core_config.u_seen_sync.stage1", "u_core_config.u_config_toggle_sync.stage1", "u_core_config.u_status_ack_sync.stage1"]
reason = "ring reset flag, acknowledge of the core reset flag, configuration toggle and status acknowledge, each through a two-flop cie_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_data"]
to = ["u_core_config.cfg_register_enable", "u_core_config.cfg_override_x", "u_core_config.cfg_override_y"]
reason = "the configuration word is held in the ring node and taken once the configuration toggle has passed u_config_toggle_sync"

# CORE TO RING
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.core_in_reset", "u_core_config.ring_reset_seen", "u_core_config.config_seen", "u_core_config.status_toggle"]
to = ["u_ring_node.u_core_flag_sync.stage1", "u_ring_node.u_seen_sync.stage1", "u_ring_node.u_config_ack_sync.stage1", "u_ring_node.u_status_toggle_sync.stage1"]
reason = "core reset flag, acknowledge of the ring reset flag, configuration acknowledge and status toggle, each through a two-flop cie_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core_config.status_data"]
to = ["u_ring_node.status_shadow"]
reason = "the status snapshot is held in the core and taken once the status toggle has passed u_status_toggle_sync"

# POWER
# The workload run's steady state, between the figures that it prints.
[power]
workload = "test=workload,lanes=4"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# RELEASED VIEWS AND CONSTRAINTS
# views/ and constraints/integration/ hold release 1.1's files, which must
# equal those built from the ECO's layout. The frozen table must equal the
# one written from the ECO's layout report.
[[rebuilt]]
committed = "views/cie.lef"
built = "build/eco/reset_handshake/views/cie.lef"

[[rebuilt]]
committed = "views/cie_ss.lib"
built = "build/eco/reset_handshake/views/cie_ss.lib"

[[rebuilt]]
committed = "views/cie_tt.lib"
built = "build/eco/reset_handshake/views/cie_tt.lib"

[[rebuilt]]
committed = "views/cie_ff.lib"
built = "build/eco/reset_handshake/views/cie_ff.lib"

[[rebuilt]]
committed = "constraints/integration/cie_func.sdc"
built = "build/eco/reset_handshake/integration/sdc/cie_func.sdc"

[[rebuilt]]
committed = "constraints/integration/cie_shift.sdc"
built = "build/eco/reset_handshake/integration/sdc/cie_shift.sdc"

[[rebuilt]]
committed = "signoff/cie_eco_frozen.toml"
built = "build/eco/reset_handshake/cie_eco_frozen.toml"

# FAULTS OF THE PROJECT'S OWN CHECKS
# Each command runs the check on the ECO's built file as it stands, once on
# a clean copy and once after the build line has damaged that file in the
# copy.
[[fault]]
name = "scan_in_tied_low"
build = "sed -i -e \"0,/\\.SI(/s/\\.SI([^)]*)/.SI(1'b0)/\" build/eco/reset_handshake/final/cie.v"
command = "make check_scan SCAN_NETLIST=build/eco/reset_handshake/final/cie.v"
says = "check_scan: FAIL"
needs = ["build/eco/reset_handshake/final/cie.v"]
release = true

[[fault]]
name = "res_valid_not_reset"
patch = "tests/faults/reset_x_res_valid.patch"
build = "make eco_src"
command = "make check_reset_x_eco ECO_RESET_NETLIST="
says = "unknown control output samples"

[[fault]]
name = "rvt_scan_flop"
build = "sed -i -e '0,/SDFHx1_ASAP7_75t_L/s/SDFHx1_ASAP7_75t_L/SDFHx1_ASAP7_75t_R/' build/eco/reset_handshake/final/cie.def"
command = "make check_vt VT_DEF=build/eco/reset_handshake/final/cie.def"
says = "flops are not LVT"
needs = ["build/eco/reset_handshake/final/cie.def"]
release = true

[[fault]]
name = "slow_clock_leaf"
build = "sed -i -e '/- clkbuf_leaf_1_clk /s/BUFx12_ASAP7_75t_L/HB4xp67_ASAP7_75t_L/' build/eco/reset_handshake/final/cie.def"
command = "make check_clock_tree CLOCK_DEF=build/eco/reset_handshake/final/cie.def CLOCK_SPEF=build/eco/reset_handshake/final/cie.spef"
says = "check_clock_tree func: FAIL"
needs = ["build/eco/reset_handshake/final/cie.def", "build/eco/reset_handshake/final/cie.spef"]
release = true

[[fault]]
name = "die_not_frozen"
build = "sed -i -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 214920 0 ) ( 214920 87210 ) ( 150120 87210 ) ( 150120 134190 ) ( 0 134190 ) ;/' build/eco/reset_handshake/final/cie.def"
command = "mkdir -p build/faults && cp build/eco/reset_handshake/final/cie.def build/faults/floorplan.def && make check_floorplan PD_CHECK_DEF=build/faults/floorplan.def"
says = "FAIL: the die is the frozen L"
needs = ["build/eco/reset_handshake/final/cie.def"]
release = true

[[fault]]
name = "clk_pin_moved"
build = "sed -i -e '/- clk + NET/,/FIXED/ s/( 107244 42 )/( 107724 42 )/' build/eco/reset_handshake/final/cie.def"
command = "make check_pin_order PIN_DEF=build/eco/reset_handshake/final/cie.def"
says = "clk is at"
needs = ["build/eco/reset_handshake/final/cie.def"]
release = true

[[fault]]
name = "abstract_pin_missing"
build = "python3 -c \"import re; t = open('build/eco/reset_handshake/views/cie.lef').read(); open('build/eco/reset_handshake/views/cie.lef', 'w').write(re.sub(r'\\n  PIN coord_w_valid\\n.*?\\n  END coord_w_valid\\n', '\\n', t, count=1, flags=re.S))\""
command = "make check_abstract VIEWS_RESULTS=build/eco/reset_handshake/orfs/results/asap7/cie/base VIEWS_DIR=build/eco/reset_handshake/views"
says = "pins missing from the abstract: coord_w_valid"
needs = ["build/eco/reset_handshake/views/cie.lef", "build/eco/reset_handshake/orfs/results/asap7/cie/base/6_final.def"]
release = true

[[fault]]
name = "abstract_not_release_1_0"
build = "sed -i -e '0,/^  PIN coord_w_valid$/s//  PIN coord_w_valid_moved/' build/eco/reset_handshake/views/cie.lef"
command = "make check_eco_abstract"
says = "differs from views/cie.lef"
needs = ["build/eco/reset_handshake/views/cie.lef", "build/eco/reset_handshake/final/cie.def", "build/cie/final/cie.def"]
release = true

[[fault]]
name = "view_setup_arc_late"
build = "python3 tests/faults/shift_liberty_arc.py --lib build/eco/reset_handshake/views/cie_ss.lib --pin 'coord_w_data[0]' --timing-type setup_rising --add-ps 30"
command = "make check_model_timing_ss VIEWS_RESULTS=build/eco/reset_handshake/orfs/results/asap7/cie/base VIEWS_DIR=build/eco/reset_handshake/views"
says = "FAIL ports ss"
needs = ["build/eco/reset_handshake/views/cie_ss.lib", "build/eco/reset_handshake/orfs/results/asap7/cie/base/6_final.v", "build/eco/reset_handshake/orfs/results/asap7/cie/base/6_final.spef"]
release = true

[[fault]]
name = "view_hold_arc_late"
build = "python3 tests/faults/shift_liberty_arc.py --lib build/eco/reset_handshake/views/cie_ff.lib --pin 'coord_w_data[0]' --timing-type hold_rising --add-ps 150"
command = "make check_abutted_pair_ff VIEWS_DIR=build/eco/reset_handshake/views"
says = "FAIL pair ff"
needs = ["build/eco/reset_handshake/views/cie_ff.lib"]
release = true

[[fault]]
name = "integration_port_misspelled"
build = "sed -i -e 's/coord_w_valid/coord_w_vaild/' build/eco/reset_handshake/integration/sdc/cie_func.sdc build/eco/reset_handshake/integration/sdc/cie_shift.sdc"
command = "make check_integration_sdc INTEGRATION_LAYOUT=build/eco/reset_handshake/final INTEGRATION_SDC_DIR=build/eco/reset_handshake/integration/sdc"
says = "port 'coord_w_vaild' not found"
needs = ["build/eco/reset_handshake/final/cie.v", "build/eco/reset_handshake/final/cie.spef", "build/eco/reset_handshake/integration/sdc/cie_func.sdc", "build/eco/reset_handshake/integration/sdc/cie_shift.sdc"]
release = true

[[fault]]
name = "shift_view_scan_hold_late"
build = "python3 tests/faults/shift_liberty_arc.py --lib build/eco/reset_handshake/views/cie_shift_ff.lib --pin 'scan_in[15]' --timing-type hold_rising --add-ps 150"
command = "make check_abutted_pair_shift_ff VIEWS_DIR=build/eco/reset_handshake/views"
says = "FAIL pair ff"
needs = ["build/eco/reset_handshake/views/cie_shift_ff.lib"]
release = true

[[fault]]
name = "shift_view_scan_setup_missing"
build = "python3 tests/faults/drop_liberty_arc.py --lib build/eco/reset_handshake/views/cie_shift_ss.lib --pin 'scan_in[15]' --timing-type setup_rising"
command = "make check_shift_views_ss VIEWS_RESULTS=build/eco/reset_handshake/orfs/results/asap7/cie/base VIEWS_DIR=build/eco/reset_handshake/views"
says = "scan_in[15] has no setup_rising arc from ring_clk"
needs = ["build/eco/reset_handshake/views/cie_shift_ss.lib", "build/eco/reset_handshake/orfs/results/asap7/cie/base/6_final.v", "build/eco/reset_handshake/orfs/results/asap7/cie/base/6_final.spef"]
release = true


# One reset run at one skew seed, so the planned run count is 1.
[[fault]]
name = "status_load_without_toggle"
patch = "tests/faults/status_load_without_toggle.patch"
build = "make eco_src"
command = "make eco_bench_skew ECO_SKEW_SEEDS=1 ECO_SKEW_RUNS=resets:1 ECO_SKEW_PLANNED=1"
says = "status shadow:"

[[fault]]
name = "release_1_0_fails_elsewhere"
build = "sed -i -e '0,/^resets +seed=1 .* PASS /s/ PASS / FAIL /' build/eco/reset_handshake/skew/base/summary.txt"
command = "make check_eco_skew_base"
says = "resets fails on release 1.0's RTL"
needs = ["build/eco/reset_handshake/skew/base/summary.txt"]
release = true
