# Release 3.0 takes release 1.1's settings and changes only those below,
# each in the section of flow/config.mk that it belongs to.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The compact outline: 80% of release 1.1's bounding box with the same
# proportions. 444 rows give a box of 191.808 x 119.88 um; the notch is
# 1,066 sites by 155 rows (30.0% of the width, 34.9% of the height), so its
# floor lies at 78.03 um.
export CIE_FOOTPRINT = compact
export CIE_DIE_SIZE = 191.808 119.88
export CIE_NOTCH_SIZE = 57.564 41.85
export CIE_UTILIZATION = 66
export CIE_PIN_ORDER = $(DESIGN_DIR)/compact/pin_order.csv

# Global routing of the first layout ended with one gcell edge over on M6,
# the one horizontal layer that the core straps cut, while the first IR
# map read 0.81% on VDD and 1.11% on VSS against 2%. The M6 straps go to
# twice the pitch, which gives M6 about 3.5% more signal tracks.
export CIE_M6_STRAP_PITCH = 10.8

# GLOBAL PLACEMENT
# The cells fill about 54% of the rows that the macros and their halos
# leave, against 37% in release 1.1, so the target density rises from
# 0.55 to 0.62.
export PLACE_DENSITY = 0.62

# CLOCK TREE
# Every SRAM clock pin hangs behind a buffer of its own that the tree
# builder balances as a sink of the register tree, and the final clock
# depth report fails where one arrives more than this many ps from the
# registers' mean at SS. Release 2.0's tree left its SRAMs 31 to 37 ps
# early, which nothing had bounded.
export CIE_SRAM_CLOCK_WINDOW = 10

# ROUTING
# In the trial the coordinate unit's registers reached 29 um in from the
# east edge, and global routing ended with two gcell edges over at 24.2 um,
# just inside the escape band's inner edge. The bands reach 30 um deep.
export CIE_ESCAPE_DEPTH = 30

# CHECKS
# Release 1.1's routed content is about 73.5% of the compact core, so the
# ceiling of 70% set for the 52% outline would fail every routed run. The
# ceiling is 78%: the routed content with 6% of the core left for the
# timing and hold repair of an ECO.
export CIE_UTILIZATION_LIMIT = 78
