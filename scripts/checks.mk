# PROJECT CHECKS
# Every check fails when it cannot run: a missing input or tool, an
# unread result, a crash or a time-out.
CHECK_DIR ?= build/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := 600
CHECK_PYTHON := python3

.PHONY: check_scan check_reset_x check_vt check_clock_tree check_pin_order

need_flow_home = @[ -n "$(FLOW_HOME)" ] && [ -d "$(FLOW_HOME)/platforms/asap7" ] || { echo "$@: FLOW_HOME names no flow scripts with the asap7 platform"; exit 1; }
need_file = @[ -n "$(1)" ] && [ -f "$(1)" ] || { echo "$@: input '$(1)' is missing"; exit 1; }

# LIBRARIES
# The SS files give the cells' functions for simulation, and both corners
# their timing for the clock tree.
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_LIB_DIR = $(CHECK_PLATFORM)/lib/NLDM
CHECK_VTS := R L SL
check_libs = $(foreach vt,$(CHECK_VTS),$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
CHECK_MACROS := fakeram_256x128 fakeram7_256x32
CHECK_MACRO_LIBS = $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
CHECK_MACRO_MODELS := $(foreach macro,$(CHECK_MACROS),tb/cie_tb_$(macro).sv)
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(CHECK_VTS),$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)

# CELL MODELS
# Verilog models of every cell that Liberty gives a function, with their
# ports and kinds in JSON. Clock gates have none and are modelled apart.
CHECK_CELLS := $(CHECK_DIR)/cells

cell_model_commands = $(foreach lib,$(call check_libs,SS),read_liberty -ignore_miss_func $(lib);) \
  write_verilog -noattr $(CHECK_CELLS)/cells.v; opt_clean; write_json $(CHECK_CELLS)/cells.json.new

$(CHECK_CELLS)/cells.json: scripts/checks.mk
	$(need_flow_home)
	@mkdir -p $(@D)
	@rm -f $(@D)/cells.v $@
	@timeout $(CHECK_TIMEOUT) yosys -q -p '$(cell_model_commands)' > $(@D)/yosys.log 2>&1 \
	  || { tail -5 $(@D)/yosys.log; rm -f $@.new; echo "$@: the cell models were not written"; exit 1; }
	@mv $@.new $@

# SCAN SHIFT
# The netlist after stitching, by default the flow's global placement.
SCAN_NETLIST ?= $(PLACE_GLOBAL_NETLIST)
SCAN_CHAINS := 16
SCAN_RING_CHAIN := 15

check_scan: $(CHECK_CELLS)/cells.json
	$(call need_file,$(SCAN_NETLIST))
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; timeout $$((2 * $(CHECK_TIMEOUT))) $(CHECK_PYTHON) scripts/check_scan_shift.py \
	  --netlist $(SCAN_NETLIST) --out $(CHECK_DIR)/scan --cells $(CHECK_CELLS) --bench tb/scan/cie_scan_tb.sv \
	  $(addprefix --macro ,$(CHECK_MACRO_MODELS)) --chains $(SCAN_CHAINS) --clock clk \
	  --chain-clock $(SCAN_RING_CHAIN)=ring_clk --threads $(CHECK_THREADS) \
	  --timeout $(CHECK_TIMEOUT) 2>&1 | tee $(CHECK_DIR)/scan.log; status=$$?; \
	  [ $$status != 124 ] || echo "$@: ran out of time"; exit $$status

# FOUR-STATE RESET
# The bench runs on the RTL, then on RESET_NETLIST unless it is empty.
# The simulator's command line (four_state_sim FILE_LIST,TOP,SEED) comes
# from the tools' make include. RESET_TB may name a copy of the bench
# with another core clock period.
RESET_DIR ?= $(CHECK_DIR)/reset
RESET_TB ?= tb/reset/cie_reset_tb.sv
RESET_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
RESET_MODELS := $(CHECK_MACRO_MODELS) tb/cie_tb_clock_gate_cell.sv
reset_run = scripts/check_reset_x.sh $(RESET_DIR)/$(1).log timeout $(CHECK_TIMEOUT) \
  $(call four_state_sim,$(RESET_DIR)/$(1).f,cie_reset_tb,1)

check_reset_x: $(if $(RESET_NETLIST),$(CHECK_CELLS)/cells.json)
	$(call need_file,$(RESET_TB))
	@[ -n '$(value four_state_sim)' ] || { echo "$@: the tools' make include defines no four_state_sim"; exit 1; }
	@[ -n "$(strip $(RTL_FILES))" ] || { echo "$@: design.json lists no RTL"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(RESET_MODELS) $(RTL_FILES) $(RESET_TB) > $(RESET_DIR)/rtl.f
	@echo "RTL:"; $(call reset_run,rtl)
ifneq ($(strip $(RESET_NETLIST)),)
	$(call need_file,$(RESET_NETLIST))
	@printf '%s\n' $(CHECK_CELLS)/cells.v $(RESET_MODELS) $(RESET_NETLIST) $(RESET_TB) > $(RESET_DIR)/netlist.f
	@echo "Netlist $(RESET_NETLIST):"; $(call reset_run,netlist)
else
	@echo "$@: RESET_NETLIST is empty, so the netlist was not simulated"
endif

# THRESHOLD VOLTAGES
# A DEF, or VT_NETLIST if it is set. SLVT may be at most 35% of the cells.
VT_DEF ?= $(PD_RESULTS)/3_place.def
VT_NETLIST ?=
VT_SLVT_LIMIT := 35

check_vt:
	$(call need_file,$(or $(VT_NETLIST),$(VT_DEF)))
	@$(CHECK_PYTHON) scripts/check_vt.py $(if $(VT_NETLIST),--netlist $(VT_NETLIST),--def $(VT_DEF)) \
	  $(addprefix --macro ,$(CHECK_MACROS)) --clock clk --clock ring_clk --slvt-limit $(VT_SLVT_LIMIT)

# CLOCK TREE
# A DEF, with its SPEF if CLOCK_SPEF is set. A database of the router
# (CLOCK_DB) is written out as a DEF first, since openroad cannot read it.
# Both modes read one copy of the inputs, which the flow may rewrite
# meanwhile. Without a SPEF, clock wires are estimated on the layer that
# the tree is routed on. Limits in ps: insertion and skew at SS, and the
# spread between the west input and east output registers of a
# pass-through at SS and FF.
CLOCK_DB ?=
CLOCK_DEF ?= $(PD_RESULTS)/3_place.def
CLOCK_SPEF ?=
CLOCK_MODES := func shift
CLOCK_SDC_func ?= constraints/cie_func.sdc
CLOCK_SDC_shift ?= constraints/cie_shift.sdc
CLOCK_WIRE_LAYER := M5
CLOCK_MAX_INSERTION := 350
CLOCK_MAX_SKEW := 80
CLOCK_MAX_PASS_THROUGH := 15
# The SRAM clock window and the macros' slew table end (227 ps), checked
# where a release sets the window (release 3.2: 10 ps)
CLOCK_SRAM_WINDOW ?=
CLOCK_SRAM_MAX_SLEW := 227
CHECK_OPENROAD := openroad
CLOCK_INPUT := $(CHECK_DIR)/clock_tree/input

clock_tree_env = CLOCK_DEF=$(CLOCK_INPUT).def CLOCK_SPEF=$(if $(CLOCK_SPEF),$(CLOCK_INPUT).spef) \
  CLOCK_SOURCE='$(or $(CLOCK_DB),$(CLOCK_DEF)) $(CLOCK_SPEF)' CLOCK_MODE=$(1) CLOCK_SDC=$(CLOCK_SDC_$(1)) \
  CLOCK_FREE_PORTS='$(if $(filter shift,$(1)),scan_en)' CLOCK_LEFS='$(CHECK_LEFS)' \
  CLOCK_SLOW_LIBS='$(call check_libs,SS) $(CHECK_MACRO_LIBS)' CLOCK_FAST_LIBS='$(call check_libs,FF) $(CHECK_MACRO_LIBS)' \
  CLOCK_RC=$(CHECK_PLATFORM)/setRC.tcl CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) CLOCK_PORTS='clk ring_clk' \
  CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
  CLOCK_MAX_PASS_THROUGH=$(CLOCK_MAX_PASS_THROUGH) CLOCK_REPORT=$(CHECK_DIR)/clock_tree/$(1).rpt \
  CLOCK_SRAM_WINDOW=$(CLOCK_SRAM_WINDOW) CLOCK_SRAM_MAX_SLEW=$(CLOCK_SRAM_MAX_SLEW)

# The verdict is the last line of each mode's report.
define clock_tree_run
rm -f $(CHECK_DIR)/clock_tree/$(1).rpt; \
$(call clock_tree_env,$(1)) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -no_splash -threads $(CHECK_THREADS) \
  -exit scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_tree/$(1).log 2>&1; status=$$?; \
cat $(CHECK_DIR)/clock_tree/$(1).rpt 2>/dev/null; grep -E '^(Error|FAIL: CLOCK|\[ERROR)' $(CHECK_DIR)/clock_tree/$(1).log | head -5; \
if [ $$status != 0 ] || [ "$$(tail -1 $(CHECK_DIR)/clock_tree/$(1).rpt 2>/dev/null)" != "check_clock_tree $(1): PASS" ]; then \
  echo "check_clock_tree $(1): failed with exit $$status (log $(CHECK_DIR)/clock_tree/$(1).log)"; failed=1; fi; echo;
endef

check_clock_tree:
	$(need_flow_home)
	@mkdir -p $(CHECK_DIR)/clock_tree
	@rm -f $(CLOCK_INPUT).def $(CLOCK_INPUT).spef
ifneq ($(strip $(CLOCK_DB)),)
	$(call need_file,$(CLOCK_DB))
	@echo "Writing $(CLOCK_DB) out as a DEF"
	@CLOCK_DB=$(CLOCK_DB) CLOCK_DB_DEF=$(CLOCK_INPUT).def timeout $(CHECK_TIMEOUT) $(PNR_EXE) -exit \
	  scripts/check_clock_tree_def.tcl > $(CHECK_DIR)/clock_tree/def.log 2>&1 && [ -s $(CLOCK_INPUT).def ] \
	  || { tail -5 $(CHECK_DIR)/clock_tree/def.log; echo "$@: $(CLOCK_DB) was not written out"; exit 1; }
else
	$(call need_file,$(CLOCK_DEF))
	@cp $(CLOCK_DEF) $(CLOCK_INPUT).def
endif
ifneq ($(strip $(CLOCK_SPEF)),)
	$(call need_file,$(CLOCK_SPEF))
	@cp $(CLOCK_SPEF) $(CLOCK_INPUT).spef
endif
	@failed=0; $(foreach mode,$(CLOCK_MODES),$(call clock_tree_run,$(mode))) exit $$failed

# PIN ORDER
# The pins of a placed or routed DEF against the pin order file, by edge,
# layer and offset. The supply pins are the grid's M9 straps and are not
# in the file. Seen to fail on a copy of the routed DEF with clk moved one
# pitch east:
#   sed '/- clk + NET/,/FIXED/ s/( 107244 42 )/( 107724 42 )/' build/cie/final/cie.def > build/checks/clk_moved.def
#   make check_pin_order PIN_DEF=build/checks/clk_moved.def
PIN_DEF ?= build/cie/final/cie.def
PIN_ORDER ?= flow/pin_order.csv

check_pin_order:
	$(call need_file,$(PIN_DEF))
	$(call need_file,$(PIN_ORDER))
	@$(CHECK_PYTHON) scripts/check_pin_order.py --def $(PIN_DEF) --order $(PIN_ORDER)

# FOOTPRINT OF THE 1250 GRADE
# Either speed grade goes into the same slot of the array, so the grade's
# abstract must match release 1.1's in the macro's fields, the OVERLAP
# outline and every pin's direction, use and port shapes. Seen to fail on
# a copy of views/cie.lef with clk moved one pitch east:
#   sed '/^  PIN clk$/,/^  END clk$/ s/RECT  107.232 0 107.256 0.084/RECT  107.712 0 107.736 0.084/' views/cie.lef > build/footprint_check/clk_moved.lef
#   make check_footprint_1250 FOOTPRINT_LEF=build/footprint_check/clk_moved.lef
FOOTPRINT_LEF ?= build/cie_1250/views/cie.lef
FOOTPRINT_REFERENCE ?= views/cie.lef

.PHONY: check_footprint_1250
check_footprint_1250:
	@$(CHECK_PYTHON) scripts/compare_lef.py --reference $(FOOTPRINT_REFERENCE) --candidate $(FOOTPRINT_LEF)
