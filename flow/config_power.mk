# Release 3.2 is release 3.1 with a clock gate in front of each SRAM. It
# takes release 3.1's settings and adds only those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk

# GLOBAL PLACEMENT
# The ring node's group holds two spare registers on ring_clk, each with
# its inverter and NOR, since a fix on the ring side can need two.
export CIE_SPARE_RING_GROUP = $(CIE_SPARE_GROUP) flop SDFHx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L

# CLOCK TREE
# Each SRAM gate is sized to drive its macro's clock pin within the
# macro's slew table and placed beside the pin (flow/power_cts.tcl).
export CIE_SRAM_GATE_CELL = ICGx4_ASAP7_75t_L
# After the tree, the scan chains take their registers leaf by leaf
# (flow/scan_reorder.tcl), so that hold repair has fewer links between
# leaves to buffer.
export PRE_CTS_TCL = $(DESIGN_DIR)/power_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/power_post_cts.tcl
# Latency asked of each SRAM gate's clock pin, in ps, first match by name:
# about the ICGx4's delay into its macro's pin at SS. With none, the macro
# pins landed 11 to 23 ps after the registers' mean at SS; any value from
# -12 to -36 gave the same tree.
export CIE_SRAM_GATE_LATENCY = * -30
# With ICGx4 on all eight, the tree left the pins of bank 0, bank 1 and
# the upper transpose and template buffers 7 to 10 ps after the registers'
# mean at SS, and the others within 3.3 ps. Those four gates become ICGx5
# after the tree (flow/power_post_cts.tcl).
export CIE_SRAM_GATE_LATE = u_registration.u_template0.* u_registration.u_transpose0.* u_bank0.* u_bank1.*
export CIE_SRAM_GATE_LATE_CELL = ICGx5_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -latency_as_skew

# GLOBAL ROUTING
# The router's gcells are 0.57 um square from the die's origin. Release
# 3.1's one edge over lay in the gcell that straddled the inner corner of
# the east escape band, so the bands' inner edges are moved onto that grid
# (flow/global_route.tcl).
export CIE_GCELL_PITCH = 0.57

# FLOORPLAN
# Release 3.2's netlist put about 440 lane registers into the east bank
# channel, and global routing ended with 4 to 5 gcell edges over beside
# bank 2's pins, 14 to 22 um above the mouth. A soft blockage 12 um high
# above the east channel's mouth keeps global placement out of that part
# (flow/macros.tcl); the west channels keep release 3.1's.
export CIE_CHANNEL_SOFT = 0 12 0
