# Release 3.3 is release 3.2 closed with the core clock at 800 ps. It
# takes release 3.2's settings and adds only those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config_power.mk

# FLOORPLAN
# The block's static drop rises with the clock, and the chip's share above
# each copy was set from release 3.2's 0.83% on VDD and 0.98% on VSS. Both
# worst nodes lay in the bank channels, 5 to 7 um of M5 away from the
# nearest M8 strap of their net. M8 straps at half the pitch over the
# macro row halve that distance (flow/pdn.tcl). Over the whole core they
# left one or two gcell edges over in the band below the banks.
export CIE_M8_HALF_PITCH_FROM = 40

# CLOCK TREE
# Repair after the tree and after global routing keeps this setup margin
# at SS, so that a metal-only fix at 1,250 MHz finds register outputs and
# nets with slack to tap (flow/post_cts.tcl).
export CIE_REPAIR_SETUP_MARGIN = 20
