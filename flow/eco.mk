# FUNCTIONAL ECO LAYOUT
# The patched RTL of eco/$(ECO_NAME) is synthesized as release 1.0 was, and
# its changed logic is copied into release 1.0's routed database. Every
# stage writes under $(ECO_BUILD) and runs again only when the content of
# its inputs changes.
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_REDUCED_DIR = $(ECO_BUILD)/reduced
ECO_DIFF_DIR = $(ECO_BUILD)/diff

# Release 1.0's layout, which the ECO starts from
ECO_START_NETLIST ?= build/cie/reduced/cie.v
ECO_START_RESULTS ?= build/cie/orfs/results/asap7/cie/base
ECO_START_DB = $(ECO_START_RESULTS)/6_final.odb
ECO_START_SDC = $(ECO_START_RESULTS)/6_final.sdc
ECO_START_SPEF = $(ECO_START_RESULTS)/6_final.spef

eco_field = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
  print(" ".join(v))' $(ECO_SRC)/design.json $(1) 2>/dev/null)

.PHONY: eco_synth eco_diff

# SYNTHESIS
# The synthesis target's own command and inputs, with the patched copy's
# RTL, then the netlist rewrite of flow/flow.mk.
eco_synth: eco_src
eco_synth: STAMP_DIR = $(ECO_STAMPS)
eco_synth: RTL_FILES = $(call eco_field,files)
eco_synth: RTL_INCLUDES = $(call eco_field,inc)
eco_synth:
	@[ -n "$(strip $(RTL_FILES))" ] || { echo "$@: $(ECO_SRC)/design.json lists no files"; exit 1; }
	$(call run_if_changed,synth,$(SYNTH_INPUTS),rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR) \
	  && $(call synth_command,$(ECO_SYNTH_DIR),),$(ECO_SYNTH_DIR)/$(TOP).v,$(synth_signature))
	@cat $(ECO_SYNTH_DIR)/cells.rpt
	$(call run_if_changed,reduce,$(ECO_SYNTH_DIR)/$(TOP).v flow/reduce_inputs.py $(PD_REDUCE_LIBS), \
	  mkdir -p $(ECO_REDUCED_DIR) && python3 flow/reduce_inputs.py $(addprefix --lib ,$(PD_REDUCE_LIBS)) \
	  $(foreach pattern,$(PD_REDUCE_DONT_USE),--dont-use '$(pattern)') --in $(ECO_SYNTH_DIR)/$(TOP).v \
	  --out $(ECO_REDUCED_DIR)/$(TOP).v --report $(ECO_REDUCED_DIR)/reduce.rpt,$(ECO_REDUCED_DIR)/$(TOP).v,)

# DIFFERENCE
# Endpoints whose logic changed, the gates to copy, the gates left dead,
# and the estimate of the sign-off figures. The patch lists what the
# layout script copies, by the cells of release 1.0's final netlist.
ECO_DIFF_INPUTS = $(ECO_START_NETLIST) $(ECO_REDUCED_DIR)/$(TOP).v build/cie/final/$(TOP).v \
  flow/eco_diff.py $(STD_LIBS) $(MACRO_LIBS)

eco_diff: STAMP_DIR = $(ECO_STAMPS)
eco_diff: eco_synth
	$(call run_if_changed,diff,$(ECO_DIFF_INPUTS),mkdir -p $(ECO_DIFF_DIR) && python3 flow/eco_diff.py \
	  $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) --old $(ECO_START_NETLIST) --new $(ECO_REDUCED_DIR)/$(TOP).v \
	  --layout build/cie/final/$(TOP).v --report $(ECO_DIFF_DIR)/diff.rpt --patch $(ECO_DIFF_DIR)/patch.tcl, \
	  $(ECO_DIFF_DIR)/patch.tcl,)
	@sed -n '1,16p' $(ECO_DIFF_DIR)/diff.rpt

# LAYOUT
# The layout script edits release 1.0's final database and writes it as
# the fill stage of a flow folder of the ECO's own, from which the flow's
# final report writes the DEF, netlist and SPEF, and its merge the GDS.
ECO_WORK = $(ECO_BUILD)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/cie/base
ECO_FINAL = $(ECO_BUILD)/final
ECO_THREADS ?= 8
ECO_ORFS = $(MAKE) --no-print-directory -f $(PD_FLOW_HOME)/Makefile DESIGN_CONFIG=$(PD_CONFIG) \
  WORK_HOME=$(abspath $(ECO_WORK)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) \
  CIE_NETLIST=$(abspath $(ECO_REDUCED_DIR)/$(TOP).v) CIE_SDC=$(abspath $(PD_SDC))
ECO_LAYOUT_INPUTS = $(ECO_DIFF_DIR)/patch.tcl $(ECO_START_DB) $(ECO_START_SDC) $(ECO_START_SPEF) $(PD_SDC) \
  flow/eco_layout.tcl flow/eco_report.tcl flow/layer_rc.tcl flow/report_stage.tcl $(PD_CONFIG)

define eco_layout_commands
rm -rf $(ECO_WORK) $(ECO_FINAL) && mkdir -p $(ECO_FINAL) \
&& $(ECO_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout \
  CIE_START_DB=$(abspath $(ECO_START_DB)) CIE_START_SDC=$(abspath $(ECO_START_SDC)) \
  CIE_START_SPEF=$(abspath $(ECO_START_SPEF)) CIE_PATCH=$(abspath $(ECO_DIFF_DIR)/patch.tcl) \
&& [ -f $(ECO_RESULTS)/6_1_fill.odb ] \
&& $(ECO_ORFS) do-6_report \
&& $(ECO_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/report_stage.tcl RUN_LOG_NAME_STEM=6_final_report \
  CIE_STAGE=6_final CIE_PARASITICS=extracted \
&& $(ECO_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=eco_report \
&& $(ECO_ORFS) do-gds \
&& cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(TOP).def && cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP).v \
&& cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/$(TOP).spef && cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
endef

.PHONY: eco_layout
eco_layout: STAMP_DIR = $(ECO_STAMPS)
eco_layout: eco_diff
	$(call run_if_changed,layout,$(ECO_LAYOUT_INPUTS),$(eco_layout_commands),$(ECO_FINAL)/$(TOP).gds,$(PNR_VERSION))
	@sed -n '1,10p' $(ECO_WORK)/reports/asap7/cie/base/eco_layout.rpt
	@cat $(ECO_WORK)/reports/asap7/cie/base/6_final_corners.rpt
	@cat $(ECO_WORK)/reports/asap7/cie/base/eco_endpoints.rpt

# VIEWS
# flow/views.mk's recipes on the ECO's final database. The abstract must
# come out exactly as release 1.0's committed one: the ECO moves no pin
# and no edge.
ECO_VIEWS = $(ECO_BUILD)/views
ECO_RELEASE_LEF ?= views/$(TOP).lef
ECO_VIEWS_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.def \
  $(VIEWS_SDC) $(VIEWS_SHIFT_SDC) flow/views.mk flow/views.tcl flow/abstract.tcl \
  $(wildcard constraints/integration/*.sdc.in) constraints/integration/integration.mk \
  scripts/integration_arrivals.tcl scripts/write_integration_sdc.py

.PHONY: eco_views check_eco_abstract
eco_views: STAMP_DIR = $(ECO_STAMPS)
eco_views: eco_layout
	$(call run_if_changed,views,$(ECO_VIEWS_INPUTS),$(MAKE) --no-print-directory views \
	  VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS) INTEGRATION_LAYOUT=$(ECO_FINAL) \
	  INTEGRATION_DIR=$(ECO_BUILD)/integration,$(ECO_VIEWS)/$(TOP).lef,$(PNR_VERSION))
	$(MAKE) --no-print-directory check_eco_abstract

# The chip team keeps release 1.0's abstract: the ECO's LEF must equal it
# byte for byte, and the pin order read from the ECO's DEF must equal the
# one read from release 1.0's.
ECO_START_DEF ?= build/cie/final/$(TOP).def

check_eco_abstract:
	@for file in $(ECO_VIEWS)/$(TOP).lef $(ECO_RELEASE_LEF) $(ECO_FINAL)/$(TOP).def $(ECO_START_DEF); do \
	  [ -s $$file ] || { echo "$@: $$file is missing or empty"; exit 1; }; \
	done
	@cmp $(ECO_VIEWS)/$(TOP).lef $(ECO_RELEASE_LEF) \
	  && echo "$@: $(ECO_VIEWS)/$(TOP).lef is byte for byte $(ECO_RELEASE_LEF)" \
	  || { echo "$@: FAIL, $(ECO_VIEWS)/$(TOP).lef differs from $(ECO_RELEASE_LEF)"; exit 1; }
	@mkdir -p $(ECO_BUILD)/pin_order
	@python3 scripts/pin_order_from_def.py --def $(ECO_START_DEF) --out $(ECO_BUILD)/pin_order/start.csv
	@python3 scripts/pin_order_from_def.py --def $(ECO_FINAL)/$(TOP).def --out $(ECO_BUILD)/pin_order/eco.csv
	@cmp <(tail -n +2 $(ECO_BUILD)/pin_order/start.csv) <(tail -n +2 $(ECO_BUILD)/pin_order/eco.csv) \
	  && echo "$@: the pin order of $(ECO_FINAL)/$(TOP).def is release 1.0's" \
	  || { echo "$@: FAIL, the pin order of $(ECO_FINAL)/$(TOP).def differs from release 1.0's"; exit 1; }

# FOUR-STATE RESET OF THE PATCHED RTL
# The project's reset run on the patched copy and, unless ECO_RESET_NETLIST
# is empty, on the ECO's synthesized netlist.
ECO_RESET_NETLIST ?= $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: check_reset_x_eco
check_reset_x_eco:
	@[ -f $(ECO_SRC)/design.json ] || { echo "$@: $(ECO_SRC) is missing (make eco_src)"; exit 1; }
	$(MAKE) --no-print-directory check_reset_x RESET_NETLIST=$(ECO_RESET_NETLIST) 'RTL_FILES=$(call eco_field,files)'

# FROZEN TABLE
# The cells that the layout stage removed and the registers that it added
# are the frozen check's exceptions. The committed table must equal this
# one, which sign-off compares.
ECO_FROZEN = $(ECO_BUILD)/cie_eco_frozen.toml
ECO_FROZEN_START := build/cie/final/$(TOP).def

.PHONY: eco_frozen
eco_frozen: eco_layout
	python3 flow/eco_frozen.py --report $(ECO_WORK)/reports/asap7/cie/base/eco_layout.rpt \
	  --start $(ECO_FROZEN_START) --out $(ECO_FROZEN)

# HAND-OFF OF THE ECO'S RELEASE
# The hand-off of the ECO's layout, signed off with signoff/cie_eco.toml.
# Its LEF and pin order must be release 1.0's byte for byte.
.PHONY: handoff_eco
handoff_eco:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_eco HANDOFF_WORK=build/handoff_eco_work \
	  HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_VIEWS=$(ECO_VIEWS) HANDOFF_SDC=constraints/integration \
	  HANDOFF_REPORT=build/signoff/cie_eco/report.json \
	  HANDOFF_SIGNED='$(ECO_FINAL)/$(TOP).gds=$(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).def=$(ECO_FINAL)/$(TOP).def' \
	  HANDOFF_SAME_AS='$(TOP).lef=build/views/$(TOP).lef pin_order.csv=flow/pin_order.csv'

# PICTURE
# The README's floorplan picture, drawn from the ECO's final DEF.
.PHONY: picture_floorplan_eco
picture_floorplan_eco: STAMP_DIR = $(ECO_STAMPS)
picture_floorplan_eco:
	$(call run_if_changed,picture,$(ECO_RESULTS)/6_final.def flow/picture_floorplan.py $(PD_PICTURE_LEFS), \
	  python3 flow/picture_floorplan.py --def $(ECO_RESULTS)/6_final.def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  --out $(PD_FLOORPLAN_PICTURE),$(PD_FLOORPLAN_PICTURE),)

# FINAL NETLIST AGAINST THE PATCHED RTL
# The ECO's routed netlist holds release 1.0's gates with the copied ones,
# so the hints of the ECO's synthesis do not fit it: the proof runs without
# them. Outside make signoff.
.PHONY: equivalence_eco_final
equivalence_eco_final:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_FINAL)/$(TOP).v EQ_NAME=eco_final EQ_HINTS= \
	  EQ_DIR=$(ECO_BUILD)/equivalence/final STAMP_DIR=$(ECO_STAMPS) \
	  'RTL_FILES=$(call eco_field,files)' 'RTL_INCLUDES=$(call eco_field,inc)'
