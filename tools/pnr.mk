# PLACE AND ROUTE TOOL
# laypnr takes OpenROAD's command line and Tcl, so the flow runs it as
# OPENROAD_EXE. It cannot draw, so pictures use openroad (flow/flow.mk).
PNR_EXE ?= $(shell command -v laypnr)
