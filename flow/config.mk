# Make keeps the blanks before a comment at the end of a line in the value,
# so every comment here stands on a line of its own.

# DESIGN
export DESIGN_NAME = cie
export DESIGN_NICKNAME = cie
export PLATFORM = asap7

# The netlist and SDC come from the make call (flow/flow.mk). The SDC
# leaves scan_en free for the flow, so that hold repair sees the shift paths.
export SYNTH_NETLIST_FILES ?= $(CIE_NETLIST)
export SDC_FILE ?= $(CIE_SDC)
export CIE_SCAN_EN_FREE = 1

# LIBRARIES AND CORNERS
# LVT comes first: it gives the clock buffers. Flops stay LVT through the
# dont-use list below.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file; override keeps ours.
# SDFH stays usable so that repair can size the scan flops.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* \
                                 DFFASRHQN* SDFL* ICG* \
                                 SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# FLOORPLAN
# The outline was frozen with the RTL, from the synthesized netlist at 52%
# utilization over the L, width over height 1.6 and a notch of 0.30 by 0.35
# of the box. It is now given as fixed figures in um: the die box, the
# north-east notch cut out of it, and the die-to-core margin (20 sites,
# 4 rows). The floorplan takes them as they are and only reports the
# utilization that they give.
export CIE_DIE_SIZE = 214.488 134.190
export CIE_NOTCH_SIZE = 64.368 46.980
export CIE_CORE_MARGIN = 1.08
export CIE_UTILIZATION = 52
export CIE_ASPECT_RATIO = 1.6
export CIE_NOTCH = 0.30 0.35
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl

# Pin pitch in um, 10 tracks of M4 and of M5. Every pin's edge, layer and
# offset come from the pin order file.
export CIE_PIN_PITCH = 0.48
export CIE_PIN_ORDER = $(DESIGN_DIR)/pin_order.csv
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl

export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl

# Macros, all in um: pin channels between facing banks and between the two
# columns of 256x32 macros, the halo kept free of cells, and the height of
# the soft keep-out at the lower end of every pin channel.
export CIE_BANK_CHANNEL = 14
export CIE_SMALL_CHANNEL = 8
export CIE_MACRO_HALO = 1.0
export CIE_CHANNEL_MOUTH = 12
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(CIE_MACRO_HALO) $(CIE_MACRO_HALO)

# Tap spacing in um
export CIE_TAP_DISTANCE = 25
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl

export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan: chains (the last one holds the ring_clk flops), scan enable pins
# per buffer of its tree, and the register names of synchronizer first
# stages, on which no chain may end.
export CIE_SCAN_CHAINS = 16
export CIE_SCAN_EN_FANOUT = 24
export CIE_SYNC_FIRST_STAGES = stage1 meta
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_release.tcl

# DETAILED PLACEMENT
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# CLOCK TREE
# The clock script puts each SRAM clock pin and each pass-through group
# behind a buffer of its own; the tree is built of LVT buffers of one size.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CIE_PASS_THROUGH_CLK = u_coord_in.head* u_coord_in.spare* \
                              u_coord_in.coord_w_ready* u_coord_in.coord_e_*
export CIE_PASS_THROUGH_RING_CLK = u_ring_node.in_valid* u_ring_node.in_data* \
                                   u_ring_node.ring_e_*

# Repair after the tree runs in POST_CTS_TCL, which reads the SDC again
# with the tree built. Hold margin in ps, at both corners. The SRAMs' data
# inputs lose up to 8 ps of hold between global routing and extraction,
# since their wires run down the pin channels, and the block must keep
# 10 ps at FF for flat timing of the abutted copies. Repair therefore sees
# a hold uncertainty of 20 ps (the SDC's 8 and 12 more) at the SRAMs' clock
# pins; the reports and sign-off keep the SDC's 8. A margin of 25 ps on
# every endpoint instead added 5,000 hold buffers. The input ports' hold
# paths get 10 ps more in the same way, for flat timing of the copies.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export CIE_MACRO_HOLD_UNCERTAINTY = 20
export CIE_PORT_HOLD_MARGIN = 10

# ROUTING
# Global routing capacity cut on the upper horizontal layers (flow/global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl
export CIE_HORIZONTAL_ADJUSTMENT = 0.20

# Pin escape bands of the pass-through buses along the west and east edges:
# depth in um and the M4 cut there (flow/global_route.tcl)
export CIE_ESCAPE_DEPTH = 24
export CIE_ESCAPE_ADJUSTMENT = 0.10

# The technology LEF has no antenna rules, so both antenna repairs find
# nothing. They stay in for a kit that has rules.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING
# Fillers and decaps of the three Vt go in after detailed routing. The
# platform has no metal fill rules, so there is no density fill. The SRAMs
# have no layout and stay black boxes in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/layer_rc.tcl

# CHECKS
# Highest utilization over the L that the placed design may reach, percent
export CIE_UTILIZATION_LIMIT = 70
