# HAND-OFF VIEWS
# Liberty views at SS, TT and FF and the LEF abstract of the routed block,
# with their checks. They read the final database, DEF and SPEF of the
# flow, or of the results folder that VIEWS_RESULTS names.
ifndef PNR_EXE
include tools/pnr.mk
endif

VIEWS_RESULTS ?= $(or $(PD_RESULTS),build/cie/orfs/results/asap7/cie/base)
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def
VIEWS_SPEF = $(VIEWS_RESULTS)/6_final.spef
VIEWS_DIR ?= build/views
VIEWS_SDC ?= constraints/cie_views.sdc
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS := 4
VIEWS_TIMEOUT := 900
VIEWS_PYTHON := python3
STA ?= sta
OPENROAD ?= openroad

# LIBRARIES
# The flow's WC, TC and BC lists: every Vt flavour in use, then the SRAMs,
# whose views are typical only and serve at every corner.
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR = $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_VTS := L R SL
VIEWS_SRAM_LIBS = $(VIEWS_LIB_DIR)/fakeram_256x128.lib $(VIEWS_LIB_DIR)/fakeram7_256x32.lib
views_kit_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
views_libs = $(foreach vt,$(VIEWS_VTS),$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(call views_kit_corner,$(1))_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(call views_kit_corner,$(1))_nldm_220122.lib.gz \
  OA_$(vt)VT_$(call views_kit_corner,$(1))_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(call views_kit_corner,$(1))_nldm_220123.lib \
  SIMPLE_$(vt)VT_$(call views_kit_corner,$(1))_nldm_211120.lib.gz)) $(VIEWS_SRAM_LIBS)
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef

# CLOCK GATES HELD OPEN
# The kit's clock gate passes the rising edge only through its default
# arc, and OpenSTA disables that arc once the condition of the gate's
# falling-only arc, ENA + !ENA * SE, is constant. With the scan enable held
# high, every register behind a gate would lose its clock in shift. Timing
# in shift mode reads copies of the SEQ libraries without that condition,
# as sign-off does.
VIEWS_GATE_LIB_DIR = $(VIEWS_DIR)/liberty
views_gate_libs = $(foreach lib,$(call views_libs,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))), \
  $(VIEWS_GATE_LIB_DIR)/$(notdir $(lib)),$(lib)))

# views_gate_copies CORNER: write the copies, failing where the condition is not found
define views_gate_copies
mkdir -p $(VIEWS_GATE_LIB_DIR); \
for lib in $(foreach lib,$(call views_libs,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib))); do \
  copy=$(VIEWS_GATE_LIB_DIR)/$$(basename $$lib); \
  perl -0pe '$$n += s/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g; END { exit !$$n }' \
    $$lib > $$copy.$$$$ && mv $$copy.$$$$ $$copy \
    || { rm -f $$copy.$$$$; echo "$@: no clock gate condition found in $$lib"; exit 1; }; \
done
endef

views_need_files = @for input in $(1); do \
  [ -f "$$input" ] || { echo "$@: input $$input is missing"; exit 1; }; done
views_need_tools = @for tool in $(1); do \
  command -v "$$tool" > /dev/null || { echo "$@: $$tool is not installed"; exit 1; }; done

# views_run TOOL,SCRIPT,LOG,ENVIRONMENT: a tool session that fails on an
# error, a non-zero exit or the time-out, with the log's end shown.
define views_run
env $(4) timeout $(VIEWS_TIMEOUT) $(1) -threads $(VIEWS_THREADS) -exit $(2) > $(3) 2>&1; \
  status=$$?; [ $$status = 0 ] || { tail -15 $(3); [ $$status != 124 ] || echo "$@: ran out of time"; \
  echo "$@: $(2) failed, see $(3)"; exit 1; }
endef

.PHONY: views views_shift views_abstract check_abstract check_model_timing check_shift_views \
  check_abutted_pair check_abutted_pair_shift

# LIBERTY VIEWS
# One session for each corner, with only that corner's libraries loaded
view_%:
	@[ -n "$(FLOW_HOME)" ] || { echo "$@: FLOW_HOME names no flow scripts"; exit 1; }
	$(call views_need_tools,$(PNR_EXE))
	$(call views_need_files,$(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SDC) $(call views_libs,$*))
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/cie_$*.lib
	@$(call views_run,$(PNR_EXE),flow/views.tcl,$(VIEWS_DIR)/cie_$*.log, \
	  CIE_LIBS='$(call views_libs,$*)' CIE_DB=$(VIEWS_DB) CIE_SDC=$(VIEWS_SDC) \
	  CIE_SPEF=$(VIEWS_SPEF) CIE_VIEW_NAME=cie_$* CIE_VIEW=$(VIEWS_DIR)/cie_$*.lib)
	@grep -h "^worst slack" $(VIEWS_DIR)/cie_$*.log | sed 's/^/$*: /'

# SHIFT-MODE VIEWS
# The chip stitches the chains of neighbouring copies, so shift mode has
# views of its own at SS and FF.
VIEWS_SHIFT_SDC ?= constraints/cie_views_shift.sdc
VIEWS_SHIFT_CORNERS := ss ff

view_shift_%:
	@[ -n "$(FLOW_HOME)" ] || { echo "$@: FLOW_HOME names no flow scripts"; exit 1; }
	$(call views_need_tools,$(PNR_EXE))
	$(call views_need_files,$(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_SHIFT_SDC) $(call views_libs,$*))
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/cie_shift_$*.lib
	@$(call views_run,$(PNR_EXE),flow/views.tcl,$(VIEWS_DIR)/cie_shift_$*.log, \
	  CIE_LIBS='$(call views_libs,$*)' CIE_DB=$(VIEWS_DB) CIE_SDC=$(VIEWS_SHIFT_SDC) \
	  CIE_SPEF=$(VIEWS_SPEF) CIE_VIEW_NAME=cie_shift_$* CIE_VIEW=$(VIEWS_DIR)/cie_shift_$*.lib)
	@grep -h "^worst slack" $(VIEWS_DIR)/cie_shift_$*.log | sed 's/^/shift $*: /'

views_shift:
	@for corner in $(VIEWS_SHIFT_CORNERS); do \
	  $(MAKE) --no-print-directory view_shift_$$corner || exit 1; \
	done
	@ls -l $(foreach corner,$(VIEWS_SHIFT_CORNERS),$(VIEWS_DIR)/cie_shift_$(corner).lib)

# ABSTRACT
# M9 carries only the supply pins and Pad nothing, so the abstract leaves
# both open. The abstract is read back twice: with the platform's
# technology LEF, which lacks the OVERLAP layer, and with a run-time copy
# that has it, where the outline must come through as well.
VIEWS_OPEN_LAYERS := M9 Pad
VIEWS_OVERLAP_TECH_LEF = $(VIEWS_DIR)/tech_overlap.lef

views_abstract:
	$(call views_need_tools,$(PNR_EXE))
	$(call views_need_files,$(VIEWS_DB))
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/cie.lef
	@$(call views_run,$(PNR_EXE),flow/abstract.tcl,$(VIEWS_DIR)/cie_lef.log, \
	  CIE_DB=$(VIEWS_DB) CIE_LEF=$(VIEWS_DIR)/cie.lef CIE_OPEN_LAYERS='$(VIEWS_OPEN_LAYERS)')

check_abstract:
	$(call views_need_tools,$(OPENROAD))
	$(call views_need_files,$(VIEWS_DIR)/cie.lef $(VIEWS_DEF) $(VIEWS_TECH_LEF))
	@sed '/^#LAYER OVERLAP/,/^#END OVERLAP/ s/^#//' $(VIEWS_TECH_LEF) > $(VIEWS_OVERLAP_TECH_LEF)
	@$(call views_run,$(OPENROAD) -no_splash,scripts/check_views_lef.tcl,$(VIEWS_DIR)/check_abstract.log, \
	  CIE_TECH_LEF=$(VIEWS_TECH_LEF) CIE_OVERLAP=0 CIE_LEF=$(VIEWS_DIR)/cie.lef CIE_DEF=$(VIEWS_DEF) \
	  CIE_OPEN_LAYERS='$(VIEWS_OPEN_LAYERS)')
	@tail -1 $(VIEWS_DIR)/check_abstract.log
	@$(call views_run,$(OPENROAD) -no_splash,scripts/check_views_lef.tcl,$(VIEWS_DIR)/check_abstract_overlap.log, \
	  CIE_TECH_LEF=$(VIEWS_OVERLAP_TECH_LEF) CIE_OVERLAP=1 CIE_LEF=$(VIEWS_DIR)/cie.lef CIE_DEF=$(VIEWS_DEF) \
	  CIE_OPEN_LAYERS='$(VIEWS_OPEN_LAYERS)')
	@tail -1 $(VIEWS_DIR)/check_abstract_overlap.log

# ALL VIEWS
# The integration constraints (constraints/integration/integration.mk) are
# written with the views, since sign-off compares both with their committed
# copies.
views:
	@for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory view_$$corner || exit 1; \
	done
	@$(MAKE) --no-print-directory views_shift
	@$(MAKE) --no-print-directory views_abstract
	@$(MAKE) --no-print-directory check_abstract
	@$(MAKE) --no-print-directory integration_sdc
	@ls -l $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/cie_$(corner).lib) $(VIEWS_DIR)/cie.lef

# MODEL CHECK A
# Port timing of each view against the routed layout at its corner, both
# in OpenSTA (the sign-off's timer), the layout from its netlist and SPEF,
# both from the same SDC and port loads. Ports whose bound ignores clock latency are
# compared on their plain setup.
VIEWS_TOLERANCE := 10
VIEWS_INPUT_SLEWS := 0 40
VIEWS_LATENCY_FREE_PORTS := rst_n ring_rst_n

check_model_timing_%:
	$(call views_need_tools,$(STA))
	$(call views_need_files,$(VIEWS_DIR)/cie_$*.lib $(VIEWS_RESULTS)/6_final.v $(VIEWS_SPEF) $(call views_libs,$*) \
	  tests/cases/cie_one.v)
	@rm -f $(VIEWS_DIR)/ports_layout_$*.txt $(VIEWS_DIR)/ports_view_$*.txt
	@$(call views_run,$(STA) -no_splash,scripts/check_views_ports.tcl,$(VIEWS_DIR)/ports_layout_$*.log, \
	  CIE_LIBS='$(call views_libs,$*)' CIE_DB= CIE_NETLIST=$(VIEWS_RESULTS)/6_final.v CIE_TOP=cie CIE_SPEF=$(VIEWS_SPEF) \
	  CIE_SDC=$(VIEWS_SDC) CIE_LATENCY_FREE_PORTS='$(VIEWS_LATENCY_FREE_PORTS)' \
	  CIE_INPUT_SLEWS='$(VIEWS_INPUT_SLEWS)' CIE_TABLE=$(VIEWS_DIR)/ports_layout_$*.txt)
	@$(call views_run,$(STA) -no_splash,scripts/check_views_ports.tcl,$(VIEWS_DIR)/ports_view_$*.log, \
	  CIE_LIBS='$(VIEWS_DIR)/cie_$*.lib $(VIEWS_SRAM_LIBS)' CIE_DB= CIE_NETLIST=tests/cases/cie_one.v \
	  CIE_TOP=cie_one CIE_SPEF= CIE_SDC=$(VIEWS_SDC) \
	  CIE_LATENCY_FREE_PORTS='$(VIEWS_LATENCY_FREE_PORTS)' CIE_INPUT_SLEWS='$(VIEWS_INPUT_SLEWS)' \
	  CIE_TABLE=$(VIEWS_DIR)/ports_view_$*.txt)
	@$(VIEWS_PYTHON) scripts/check_views.py ports --corner $* --view $(VIEWS_DIR)/cie_$*.lib \
	  --layout $(VIEWS_DIR)/ports_layout_$*.txt --model $(VIEWS_DIR)/ports_view_$*.txt \
	  --tolerance $(VIEWS_TOLERANCE) --report $(VIEWS_DIR)/check_model_timing_$*.rpt

check_model_timing:
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory check_model_timing_$$corner || status=1; \
	done; exit $$status

# MODEL CHECK A IN SHIFT
# The shift-mode views against the routed layout at SS and FF, as above,
# from the shift SDC that they are written from. The layout reads the SEQ
# copies, since with the kit's libraries the chains that begin or end
# behind a clock gate have no port path at all. Every chain must also have
# setup and hold arcs at its scan_in and a clock-to-output arc at its
# scan_out, from its own clock: ring_clk for chain 15, clk for the others.
SHIFT_VIEW_CHAINS := 16
SHIFT_VIEW_CLOCK := clk
SHIFT_VIEW_CHAIN_CLOCKS := 15=ring_clk
# Release 3.2 closes the SRAMs' clock gates in shift: --srams-unclocked
SHIFT_VIEW_FLAGS ?=

check_shift_views_%:
	$(call views_need_tools,$(STA) perl)
	$(call views_need_files,$(VIEWS_DIR)/cie_shift_$*.lib $(VIEWS_RESULTS)/6_final.v $(VIEWS_SPEF) $(VIEWS_SHIFT_SDC) \
	  $(call views_libs,$*) tests/cases/cie_one.v)
	@$(call views_gate_copies,$*)
	@rm -f $(VIEWS_DIR)/shift_ports_layout_$*.txt $(VIEWS_DIR)/shift_ports_view_$*.txt $(VIEWS_DIR)/check_shift_views_$*.rpt
	@$(call views_run,$(STA) -no_splash,scripts/check_views_ports.tcl,$(VIEWS_DIR)/shift_ports_layout_$*.log, \
	  CIE_LIBS='$(call views_gate_libs,$*)' CIE_DB= CIE_NETLIST=$(VIEWS_RESULTS)/6_final.v CIE_TOP=cie \
	  CIE_SPEF=$(VIEWS_SPEF) CIE_SDC=$(VIEWS_SHIFT_SDC) CIE_LATENCY_FREE_PORTS='$(VIEWS_LATENCY_FREE_PORTS)' \
	  CIE_INPUT_SLEWS='$(VIEWS_INPUT_SLEWS)' CIE_TABLE=$(VIEWS_DIR)/shift_ports_layout_$*.txt)
	@$(call views_run,$(STA) -no_splash,scripts/check_views_ports.tcl,$(VIEWS_DIR)/shift_ports_view_$*.log, \
	  CIE_LIBS='$(VIEWS_DIR)/cie_shift_$*.lib $(VIEWS_SRAM_LIBS)' CIE_DB= CIE_NETLIST=tests/cases/cie_one.v \
	  CIE_TOP=cie_one CIE_SPEF= CIE_SDC=$(VIEWS_SHIFT_SDC) CIE_LATENCY_FREE_PORTS='$(VIEWS_LATENCY_FREE_PORTS)' \
	  CIE_INPUT_SLEWS='$(VIEWS_INPUT_SLEWS)' CIE_TABLE=$(VIEWS_DIR)/shift_ports_view_$*.txt)
	@$(VIEWS_PYTHON) scripts/check_views.py shift --corner $* --view $(VIEWS_DIR)/cie_shift_$*.lib \
	  --layout $(VIEWS_DIR)/shift_ports_layout_$*.txt --model $(VIEWS_DIR)/shift_ports_view_$*.txt \
	  --tolerance $(VIEWS_TOLERANCE) --chains $(SHIFT_VIEW_CHAINS) --clock $(SHIFT_VIEW_CLOCK) \
	  $(addprefix --chain-clock ,$(SHIFT_VIEW_CHAIN_CLOCKS)) $(SHIFT_VIEW_FLAGS) \
	  --report $(VIEWS_DIR)/check_shift_views_$*.rpt

check_shift_views:
	@status=0; \
	for corner in $(VIEWS_SHIFT_CORNERS); do \
	  $(MAKE) --no-print-directory check_shift_views_$$corner || status=1; \
	done; exit $$status

# MODEL CHECK B
# Two copies abutted west to east, timed in OpenSTA from their views alone
# at SS and FF. Hold must keep the plan's 20 ps.
PAIR_CORNERS := ss ff
PAIR_SETUP_MARGIN := 0
PAIR_HOLD_MARGIN := 20
PAIR_NETLIST ?= tests/cases/cie_pair.v
PAIR_SDC ?= tests/cases/cie_pair.sdc
PAIR_GROUPS := coordinate ready ring

check_abutted_pair_%:
	$(call views_need_tools,$(STA))
	$(call views_need_files,$(VIEWS_DIR)/cie_$*.lib $(PAIR_NETLIST) $(PAIR_SDC))
	@rm -f $(VIEWS_DIR)/pair_$*.txt
	@$(call views_run,$(STA) -no_splash,scripts/check_views_pair.tcl,$(VIEWS_DIR)/pair_$*.log, \
	  CIE_VIEW=$(VIEWS_DIR)/cie_$*.lib CIE_NETLIST=$(PAIR_NETLIST) CIE_TOP=cie_pair CIE_SDC=$(PAIR_SDC) \
	  CIE_GROUPS='$(PAIR_GROUPS)' CIE_TABLE=$(VIEWS_DIR)/pair_$*.txt)
	@$(VIEWS_PYTHON) scripts/check_views.py pair --corner $* --view $(VIEWS_DIR)/cie_$*.lib \
	  --table $(VIEWS_DIR)/pair_$*.txt --setup-margin $(PAIR_SETUP_MARGIN) \
	  --hold-margin $(PAIR_HOLD_MARGIN) --report $(VIEWS_DIR)/check_abutted_pair_$*.rpt

check_abutted_pair:
	@status=0; \
	for corner in $(PAIR_CORNERS); do \
	  $(MAKE) --no-print-directory check_abutted_pair_$$corner || status=1; \
	done; exit $$status

# MODEL CHECK B IN SHIFT
# The same pair from the shift-mode views, with the scan chains of the
# west copy continued in the east copy, at the margins of functional mode.
PAIR_SHIFT_NETLIST ?= tests/cases/cie_pair_shift.v
PAIR_SHIFT_SDC ?= tests/cases/cie_pair_shift.sdc
PAIR_SHIFT_GROUPS := coordinate ready ring scan

check_abutted_pair_shift_%:
	$(call views_need_tools,$(STA))
	$(call views_need_files,$(VIEWS_DIR)/cie_shift_$*.lib $(PAIR_SHIFT_NETLIST) $(PAIR_SHIFT_SDC))
	@rm -f $(VIEWS_DIR)/pair_shift_$*.txt
	@$(call views_run,$(STA) -no_splash,scripts/check_views_pair.tcl,$(VIEWS_DIR)/pair_shift_$*.log, \
	  CIE_VIEW=$(VIEWS_DIR)/cie_shift_$*.lib CIE_NETLIST=$(PAIR_SHIFT_NETLIST) CIE_TOP=cie_pair_shift \
	  CIE_SDC=$(PAIR_SHIFT_SDC) CIE_GROUPS='$(PAIR_SHIFT_GROUPS)' CIE_TABLE=$(VIEWS_DIR)/pair_shift_$*.txt)
	@$(VIEWS_PYTHON) scripts/check_views.py pair --corner $* --view $(VIEWS_DIR)/cie_shift_$*.lib \
	  --table $(VIEWS_DIR)/pair_shift_$*.txt --setup-margin $(PAIR_SETUP_MARGIN) \
	  --hold-margin $(PAIR_HOLD_MARGIN) --report $(VIEWS_DIR)/check_abutted_pair_shift_$*.rpt

check_abutted_pair_shift:
	@status=0; \
	for corner in $(PAIR_CORNERS); do \
	  $(MAKE) --no-print-directory check_abutted_pair_shift_$$corner || status=1; \
	done; exit $$status
