include = "signoff/cie_grades_1250.limits.toml"
design = "build/cie_grades/design_1250.json"

[files]
synth = "build/cie_grades/synth/cie.v"
def = "build/cie_grades/final/cie.def"
gds = "build/cie_grades/final/cie.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cie_1250/cie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cie_grades/cie_shift.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the same synchronizers in shift mode, whose free scan enable lets capture at the shift speed take each reset pin through its synchronizer as in functional mode"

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
# views/cie_grades/ holds release 3.5's views, one set for both grades,
# and constraints/cie_grades/integration_1250/ the integration constraints
# of this grade; flow/compact/pin_order.csv, release 3.0's pin file, must
# equal the file that make pins_compact writes.
[[rebuilt]]
committed = "views/cie_grades/cie.lef"
built = "build/cie_grades/views/cie.lef"

[[rebuilt]]
committed = "views/cie_grades/cie_ss.lib"
built = "build/cie_grades/views/cie_ss.lib"

[[rebuilt]]
committed = "views/cie_grades/cie_tt.lib"
built = "build/cie_grades/views/cie_tt.lib"

[[rebuilt]]
committed = "views/cie_grades/cie_ff.lib"
built = "build/cie_grades/views/cie_ff.lib"

[[rebuilt]]
committed = "constraints/cie_grades/integration_1250/cie_func.sdc"
built = "build/cie_grades/integration_1250/sdc/cie_func.sdc"

[[rebuilt]]
committed = "constraints/cie_grades/integration_1250/cie_shift.sdc"
built = "build/cie_grades/integration_1250/sdc/cie_shift.sdc"

[[rebuilt]]
committed = "flow/compact/pin_order.csv"
built = "build/cie_compact/pins/pin_order.csv"

# FAULTS OF THE PROJECT'S OWN CHECKS
# Each command runs the check on release 3.5's file as it stands,
# once on a clean copy and once after the build line has damaged that
# file in the copy.
[[fault]]
name = "scan_in_tied_low"
build = "sed -i -e \"0,/\\.SI(/s/\\.SI([^)]*)/.SI(1'b0)/\" build/cie_grades/final/cie.v"
command = "make check_scan SCAN_NETLIST=build/cie_grades/final/cie.v"
says = "check_scan: FAIL"
needs = ["build/cie_grades/final/cie.v"]
release = true

[[fault]]
name = "res_valid_not_reset"
patch = "tests/faults/reset_x_res_valid.patch"
build = "make grades_src"
command = "make check_reset_x_grades_1250 GRADES_RESET_NETLIST="
says = "unknown control output samples"

[[fault]]
name = "rvt_scan_flop"
build = "sed -i -e '0,/SDFHx1_ASAP7_75t_L/s/SDFHx1_ASAP7_75t_L/SDFHx1_ASAP7_75t_R/' build/cie_grades/final/cie.def"
command = "make check_vt VT_DEF=build/cie_grades/final/cie.def"
says = "flops are not LVT"
needs = ["build/cie_grades/final/cie.def"]
release = true

[[fault]]
name = "slow_clock_leaf"
build = "sed -i -e '/- clkbuf_leaf_1_clk /s/BUFx12_ASAP7_75t_L/HB4xp67_ASAP7_75t_L/' build/cie_grades/final/cie.def"
command = "make check_clock_tree CLOCK_DEF=build/cie_grades/final/cie.def CLOCK_SPEF=build/cie_grades/final/cie.spef"
says = "check_clock_tree func: FAIL"
needs = ["build/cie_grades/final/cie.def", "build/cie_grades/final/cie.spef"]
release = true

[[fault]]
name = "die_not_frozen"
build = "sed -i -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 192240 0 ) ( 192240 78030 ) ( 134244 78030 ) ( 134244 119880 ) ( 0 119880 ) ;/' build/cie_grades/final/cie.def"
command = "mkdir -p build/faults && cp build/cie_grades/final/cie.def build/faults/floorplan.def && make check_floorplan_grades GRADES_CHECK_FLOORPLAN_DEF=build/faults/floorplan.def"
says = "FAIL: the die is the frozen L"
needs = ["build/cie_grades/final/cie.def"]
release = true

[[fault]]
name = "clk_pin_moved"
build = "sed -i -e '/- clk + NET/,/FIXED/ s/( 95916 42 )/( 96396 42 )/' build/cie_grades/final/cie.def"
command = "make check_pin_order PIN_DEF=build/cie_grades/final/cie.def PIN_ORDER=flow/compact/pin_order.csv"
says = "clk is at"
needs = ["build/cie_grades/final/cie.def"]
release = true

[[fault]]
name = "pins_swapped"
build = "python3 tests/faults/swap_lef_pins.py --lef build/cie_grades/views/cie.lef --pins 'coord_w_data[0]' 'coord_w_data[1]'"
command = "make check_pins_compact COMPACT_LEF=build/cie_grades/views/cie.lef"
says = "west edge: order differs"
needs = ["build/cie_grades/views/cie.lef"]
release = true

[[fault]]
name = "abstract_pin_missing"
build = "python3 -c \"import re; t = open('build/cie_grades/views/cie.lef').read(); open('build/cie_grades/views/cie.lef', 'w').write(re.sub(r'\\n  PIN coord_w_valid\\n.*?\\n  END coord_w_valid\\n', '\\n', t, count=1, flags=re.S))\""
command = "make check_abstract VIEWS_RESULTS=build/cie_grades/orfs/results/asap7/cie/base VIEWS_DIR=build/cie_grades/views"
says = "pins missing from the abstract: coord_w_valid"
needs = ["build/cie_grades/views/cie.lef", "build/cie_grades/orfs/results/asap7/cie/base/6_final.def"]
release = true

[[fault]]
name = "view_setup_arc_late"
build = "python3 tests/faults/shift_liberty_arc.py --lib build/cie_grades/views/cie_ss.lib --pin 'coord_w_data[0]' --timing-type setup_rising --add-ps 30"
command = "make check_model_timing_ss VIEWS_RESULTS=build/cie_grades/orfs/results/asap7/cie/base VIEWS_DIR=build/cie_grades/views VIEWS_SDC=constraints/cie_1250/cie_views.sdc"
says = "FAIL ports ss"
needs = ["build/cie_grades/views/cie_ss.lib", "build/cie_grades/orfs/results/asap7/cie/base/6_final.v", "build/cie_grades/orfs/results/asap7/cie/base/6_final.spef"]
release = true

[[fault]]
name = "view_hold_arc_late"
build = "python3 tests/faults/shift_liberty_arc.py --lib build/cie_grades/views/cie_ff.lib --pin 'coord_w_data[0]' --timing-type hold_rising --add-ps 150"
command = "make check_abutted_pair_ff VIEWS_DIR=build/cie_grades/views PAIR_SDC=tests/cases/cie_pair_1250.sdc"
says = "FAIL pair ff"
needs = ["build/cie_grades/views/cie_ff.lib"]
release = true

[[fault]]
name = "integration_port_misspelled"
build = "sed -i -e 's/coord_w_valid/coord_w_vaild/' build/cie_grades/integration_1250/sdc/cie_func.sdc build/cie_grades/integration_1250/sdc/cie_shift.sdc"
command = "make check_integration_sdc INTEGRATION_LAYOUT=build/cie_grades/final INTEGRATION_DIR=build/cie_grades/integration_1250 INTEGRATION_SDC_DIR=build/cie_grades/integration_1250/sdc INTEGRATION_BLOCK_SDC_func=constraints/cie_1250/cie_func.sdc INTEGRATION_BLOCK_SDC_shift=constraints/cie_grades/cie_shift.sdc"
says = "port 'coord_w_vaild' not found"
needs = ["build/cie_grades/final/cie.v", "build/cie_grades/final/cie.spef", "build/cie_grades/integration_1250/sdc/cie_func.sdc", "build/cie_grades/integration_1250/sdc/cie_shift.sdc"]
release = true

[[fault]]
name = "shift_view_scan_hold_late"
build = "python3 tests/faults/shift_liberty_arc.py --lib build/cie_grades/views/cie_shift_ff.lib --pin 'scan_in[15]' --timing-type hold_rising --add-ps 150"
command = "make check_abutted_pair_shift_ff VIEWS_DIR=build/cie_grades/views"
says = "FAIL pair ff"
needs = ["build/cie_grades/views/cie_shift_ff.lib"]
release = true

[[fault]]
name = "shift_view_scan_setup_missing"
build = "python3 tests/faults/drop_liberty_arc.py --lib build/cie_grades/views/cie_shift_ss.lib --pin 'scan_in[15]' --timing-type setup_rising"
command = "make check_shift_views_ss VIEWS_RESULTS=build/cie_grades/orfs/results/asap7/cie/base VIEWS_DIR=build/cie_grades/views VIEWS_SHIFT_SDC=constraints/cie_grades/cie_views_shift.sdc"
says = "scan_in[15] has no setup_rising arc from ring_clk"
needs = ["build/cie_grades/views/cie_shift_ss.lib", "build/cie_grades/orfs/results/asap7/cie/base/6_final.v", "build/cie_grades/orfs/results/asap7/cie/base/6_final.spef"]
release = true

# The shift views carry the scan enable's arcs, also its path through the
# gates at the scan outputs, which the shift view check times as a pair.
[[fault]]
name = "shift_view_scan_enable_path_early"
build = "python3 tests/faults/shift_liberty_arc.py --lib build/cie_grades/views/cie_shift_ss.lib --pin 'scan_out[3]' --timing-type combinational --add-ps -100"
command = "make check_shift_views_ss VIEWS_RESULTS=build/cie_grades/orfs/results/asap7/cie/base VIEWS_DIR=build/cie_grades/views VIEWS_SHIFT_SDC=constraints/cie_grades/cie_views_shift.sdc"
says = "scan_en->scan_out[3] clk through_min"
needs = ["build/cie_grades/views/cie_shift_ss.lib", "build/cie_grades/orfs/results/asap7/cie/base/6_final.v", "build/cie_grades/orfs/results/asap7/cie/base/6_final.spef"]
release = true

[[fault]]
name = "spare_removed"
build = "python3 tests/faults/spare_faults.py --def build/cie_grades/final/cie.def --netlist build/cie_grades/final/cie.v --fault removed"
command = "make check_spares_grades"
says = "planned spare is missing from the DEF"
needs = ["build/cie_grades/final/cie.def", "build/cie_grades/final/cie.v", "build/cie_grades/orfs/reports/asap7/cie/base/spare_plan.csv", "build/cie_grades/orfs/reports/asap7/cie/base/scan_chains.rpt"]
release = true

[[fault]]
name = "spare_output_connected"
build = "python3 tests/faults/spare_faults.py --def build/cie_grades/final/cie.def --netlist build/cie_grades/final/cie.v --fault connected"
command = "make check_spares_grades"
says = "functional output is connected"
needs = ["build/cie_grades/final/cie.def", "build/cie_grades/final/cie.v", "build/cie_grades/orfs/reports/asap7/cie/base/spare_plan.csv", "build/cie_grades/orfs/reports/asap7/cie/base/scan_chains.rpt"]
release = true

# SRAM CLOCK GATES
# A bank gate that opens in every cycle changes no output of the bench;
# the wrapper's assertion that the gate's enable equals the macro's must
# stop the bench.
[[fault]]
name = "bank_gate_always_open"
build = "make grades_src && sed -i -e 's/bank_clock_enable\\[b\\] = write_now\\[b\\];/bank_clock_enable[b] = 1;/' build/cie_grades/src/rtl/cie_bank_arbiter.sv"
fails = "bench"

[[fault]]
name = "sram_gate_small"
build = "sed -i -e '/- u_registration.u_transpose0.u_clock_gate.u_icg /s/ICGx5_ASAP7_75t_L/ICGx1_ASAP7_75t_L/' build/cie_grades/final/cie.def"
command = "make check_clock_tree CLOCK_DEF=build/cie_grades/final/cie.def CLOCK_SPEF=build/cie_grades/final/cie.spef CLOCK_SRAM_WINDOW=10"
says = "u_registration.u_transpose0.u_macro/clk at slow"
needs = ["build/cie_grades/final/cie.def", "build/cie_grades/final/cie.spef"]
release = true

# RTL REPAIRS
# Each repair patch taken back out of the copy must stop the bench: the
# pairing run holds the cases of abandoned images and of images whose
# coordinates are lost west of the copy, and the ring run the reads of
# snapshots that change between the data bytes of a frame. Release 3.4's
# coordinate input, which pairs by image number, must stop it too.
[[fault]]
name = "pairing_verdict_follows_loader"
build = "make grades_src && patch -R -s -p1 -d build/cie_grades/src < eco/grades/pairing.patch"
fails = "bench"

[[fault]]
name = "pairing_by_number"
build = "make grades_src && patch -s -p1 -d build/cie_grades/src < tests/faults/pairing_by_number.patch"
fails = "bench"

[[fault]]
name = "register_read_torn"
build = "make grades_src && patch -R -s -p1 -d build/cie_grades/src < eco/grades/register_read.patch"
fails = "bench"
