include = "signoff/cie_grades_1125.limits.toml"
design = "build/cie_grades/src/design.json"

[files]
synth = "build/cie_grades/synth/cie.v"
def = "build/cie_grades/final/cie.def"
gds = "build/cie_grades/final/cie.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cie_func.sdc"]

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
# and constraints/cie_grades/integration_1125/ the integration constraints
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
committed = "constraints/cie_grades/integration_1125/cie_func.sdc"
built = "build/cie_grades/integration_1125/sdc/cie_func.sdc"

[[rebuilt]]
committed = "constraints/cie_grades/integration_1125/cie_shift.sdc"
built = "build/cie_grades/integration_1125/sdc/cie_shift.sdc"

[[rebuilt]]
committed = "flow/compact/pin_order.csv"
built = "build/cie_compact/pins/pin_order.csv"

# FAULTS OF THE PROJECT'S OWN CHECKS
# The checks that read this grade's period or description, each run on
# release 3.5's file as it stands, once on a clean copy and once after the
# build line has damaged that file in the copy. The layout's own checks
# and their faults are in signoff/cie_grades_1250.toml.

[[fault]]
name = "res_valid_not_reset"
patch = "tests/faults/reset_x_res_valid.patch"
build = "make grades_src"
command = "make check_reset_x_grades GRADES_RESET_NETLIST="
says = "unknown control output samples"

[[fault]]
name = "view_hold_arc_late"
build = "python3 tests/faults/shift_liberty_arc.py --lib build/cie_grades/views/cie_ff.lib --pin 'coord_w_data[0]' --timing-type hold_rising --add-ps 150"
command = "make check_abutted_pair_ff VIEWS_DIR=build/cie_grades/views PAIR_SDC=tests/cases/cie_pair.sdc"
says = "FAIL pair ff"
needs = ["build/cie_grades/views/cie_ff.lib"]
release = true

[[fault]]
name = "integration_port_misspelled"
build = "sed -i -e 's/coord_w_valid/coord_w_vaild/' build/cie_grades/integration_1125/sdc/cie_func.sdc build/cie_grades/integration_1125/sdc/cie_shift.sdc"
command = "make check_integration_sdc INTEGRATION_LAYOUT=build/cie_grades/final INTEGRATION_DIR=build/cie_grades/integration_1125 INTEGRATION_SDC_DIR=build/cie_grades/integration_1125/sdc INTEGRATION_BLOCK_SDC_shift=constraints/cie_grades/cie_shift.sdc"
says = "port 'coord_w_vaild' not found"
needs = ["build/cie_grades/final/cie.v", "build/cie_grades/final/cie.spef", "build/cie_grades/integration_1125/sdc/cie_func.sdc", "build/cie_grades/integration_1125/sdc/cie_shift.sdc"]
release = true

# A bank gate that opens in every cycle changes no output of the bench;
# the wrapper's assertion that the gate's enable equals the macro's must
# stop the bench.
[[fault]]
name = "bank_gate_always_open"
build = "make grades_src && sed -i -e 's/bank_clock_enable\\[b\\] = write_now\\[b\\];/bank_clock_enable[b] = 1;/' build/cie_grades/src/rtl/cie_bank_arbiter.sv"
fails = "bench"
