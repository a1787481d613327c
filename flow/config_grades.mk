# Releases 3.3 to 3.5 are release 3.2 closed with the core clock at 800
# ps. They take release 3.2's settings and add only those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config_power.mk

# FLOORPLAN
# The block's static drop rises with the clock, and the chip's share above
# each copy was set from release 3.2's 0.83% on VDD and 0.98% on VSS. At
# 800 ps release 3.2's grid dropped 1.09% on VDD, at a clock buffer on the
# edge of the east bank channel 2.5 um along its M2 rail from the nearest
# VDD strap. M5 straps at half the pitch halve that distance
# (flow/pdn.tcl). M8 straps at half the pitch over the macro row were
# tried first and changed neither rail's drop.
export CIE_M5_STRAP_PITCH = 2.7

# CLOCK TREE
# Repair after the tree and after global routing keeps this setup margin
# at SS, so that a metal-only fix at 1,250 MHz finds register outputs and
# nets with slack to tap (flow/post_cts.tcl).
export CIE_REPAIR_SETUP_MARGIN = 20

# In release 3.5's tree the gates of banks 1 to 3 hang on a leaf that
# arrives 6.5 ps before bank 0's, and their macro pins came 11.1 to 11.9
# ps before the registers' mean at SS, outside the 10 ps window. On the
# tree's database with placement parasitics an ICGx3 delays such a pin 8 ps
# more than an ICGx4 and 11 ps more than an ICGx5, at 81 ps of slew, so
# those three gates become ICGx3 after the tree and bank 0's alone stays
# ICGx5 among the banks.
export CIE_SRAM_GATE_LATE = u_registration.u_template0.* u_registration.u_transpose0.* u_bank0.*
export CIE_SRAM_GATE_EARLY = u_bank1.* u_bank2.* u_bank3.*
export CIE_SRAM_GATE_EARLY_CELL = ICGx3_ASAP7_75t_L
