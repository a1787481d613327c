# Placement try for release 3.1: FFT engine A in a region below the
# registration macros and bank 0 (flow/fft_region.tcl)
include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk

# GLOBAL PLACEMENT
export CIE_FFT_REGION = 1.08 1.08 56 32
export CIE_FFT_PATTERN = u_registration.u_engine_a.*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/fft_region.tcl
