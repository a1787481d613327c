include = "signoff/cie.limits.toml"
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

