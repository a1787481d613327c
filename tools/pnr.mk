# PLACE AND ROUTE TOOL
# laypnr takes OpenROAD's command line and Tcl, so the flow runs it as
# OPENROAD_EXE. It draws no pictures, so those use openroad (flow/flow.mk).
PNR_EXE ?= $(shell command -v laypnr)
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null)
