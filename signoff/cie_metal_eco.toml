include = "signoff/cie_metal_eco.limits.toml"
design = "build/metal_dry_run/src/design.json"

[files]
synth = "build/metal_dry_run/synth/cie.v"
def = "build/metal_eco/final/cie.def"
gds = "build/metal_eco/final/cie.gds"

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

# The dry run's status bit crosses in spare flops, which keep their spare
# names: the core's status_data[34] and the ring node's status_shadow[34]
[[crossing]]
scheme = "qualified"
from = ["ecospare_g09_flop_0"]
to = ["ecospare_r01_flop_0"]
reason = "the dry run's status bit 34, held in the core's spare flop and taken by the ring node's spare flop once the status toggle has passed u_status_toggle_sync, like the other status bits"

# METAL ONLY
# The ECO starts from release 3.1's final layout and may change metal and
# vias alone: the same cells in the same places, fill included, and the
# same pins, pin order and outline.
[frozen]
start = "build/cie_spare/final/cie.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# POWER
# The workload run's steady state, between the figures that it prints.
[power]
workload = "test=workload,lanes=4"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

