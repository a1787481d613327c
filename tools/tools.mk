# SYNTHESIS
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Slow corner in three threshold flavours, read straight from the packed files
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := R L SL
STD_LIBS := $(foreach vt,$(SYNTH_VTS),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

# synth_command DIR,PARAMETERS: netlist DIR/$(TOP).v, cell counts DIR/cells.rpt, stages DIR/stages
synth_command = $(SYNTH) tools/synth.tcl top=$(TOP) 'files=$(RTL_FILES)' 'include=$(RTL_INCLUDES)' \
  'params=$(2)' 'libs=$(STD_LIBS)' 'macro_libs=$(MACRO_LIBS)' sdc=$(FUNC_SDC) out=$(1) \
  threads=$(SYNTH_THREADS) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
synth_scripts = tools/synth.tcl
synth_signature = $(SYNTH_VERSION)

# EQUIVALENCE
include tools/eqcheck.mk
include tools/divider_proof.mk

# PLACE AND ROUTE
-include tools/pnr.mk

# SIMULATION
SIM := poppy
# four_state_sim FILELIST,TOP,SEED: a four-state run from unknown values, with SIM_PLUSARGS
SIM_PLUSARGS ?=
four_state_sim = $(SIM) sim --threads 4 --build-threads 4 -f $(1) --top $(2) --seed $(3) $(SIM_PLUSARGS)
