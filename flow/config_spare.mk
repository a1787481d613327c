# Release 3.1 is release 3.0 with spare cells in its base layers. It takes
# release 3.0's settings and adds only those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

# GLOBAL PLACEMENT
# Spare groups: flow/spares.tcl places them after the first global
# placement, ahead of the chain step. A group holds the cells below (kind,
# master) and a tie cell for their data inputs. The grid pitch (x, y) in um
# applies above the band that ends at the macros' lower edge; the band
# below them, where the lanes, the FFT engines and the port logic sit, gets
# the finer pitch (band top, x, y). Groups are added until every free site
# lies within the reach of one, and grid points nearer than the merge
# distance to a special group (ring node, status logic, port registers)
# are dropped.
export CIE_SPARE_PREFIX = ecospare_
export CIE_SPARE_GROUP = flop SDFHx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
                         nand2 NAND2x1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
                         inv INVx1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L \
                         buf BUFx2_ASAP7_75t_L
export CIE_SPARE_TIE = TIELOx1_ASAP7_75t_L
export CIE_SPARE_PITCH = 24 21
export CIE_SPARE_BAND = 34 16 16
export CIE_SPARE_REACH = 15
export CIE_SPARE_MERGE = 8
export CIE_SPARE_SKIP_PORTS = clk ring_clk rst_n ring_rst_n scan_*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/spare_stitch.tcl

# CLOCK TREE
# The spare flops of the groups at the west and east port registers hang on
# the coordinate pass-through branch. The spare flops are released for the
# tree builder and kept from repair again after it.
export CIE_PASS_THROUGH_CLK = u_coord_in.head* u_coord_in.spare* \
                              u_coord_in.coord_w_ready* u_coord_in.coord_e_* \
                              ecospare_p*_flop_*
export PRE_CTS_TCL = $(DESIGN_DIR)/spare_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/spare_post_cts.tcl
