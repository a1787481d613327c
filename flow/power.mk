# SRAM CLOCK GATING AND POWER RECOVERY (RELEASE 3.2)
# Release 3.1's layout with a clock gate in front of each SRAM. The RTL
# change is a patch on release 1.1's patched RTL, applied to a copy in the
# build folder after release 1.1's own patches, so the committed RTL and
# bench stay as they are.
POWER_BUILD := build/cie_power
POWER_STAMPS = $(POWER_BUILD)/stamps
POWER_SRC := $(POWER_BUILD)/src
POWER_PATCHES = $(sort $(wildcard eco/reset_handshake/*.patch)) eco/sram_clock_gating/rtl.patch

power_field = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
  print(" ".join(v))' $(POWER_SRC)/design.json $(1) 2>/dev/null)

.PHONY: power_src power_bench power_synth

power_src:
	@$(call eco_copy,$(POWER_SRC),$(POWER_PATCHES))
	@echo "power_src: $(POWER_SRC) from $(POWER_PATCHES)"

# The sign-off bench's runs on the copy (eco/metal_dry_run/dry_run.mk),
# with no test of its own
power_bench: DRY_TESTS :=
power_bench: power_src
	@$(call dry_bench_runs,$(POWER_SRC),$(POWER_BUILD)/bench,signoff)

# SYNTHESIS
# eco_synth's steps on the copy
POWER_SYNTH_DIR := $(POWER_BUILD)/synth
POWER_REDUCED_DIR := $(POWER_BUILD)/reduced

power_synth: power_src
power_synth: STAMP_DIR = $(POWER_STAMPS)
power_synth: RTL_FILES = $(call power_field,files)
power_synth: RTL_INCLUDES = $(call power_field,inc)
power_synth:
	@[ -n "$(strip $(RTL_FILES))" ] || { echo "$@: $(POWER_SRC)/design.json lists no files"; exit 1; }
	$(call run_if_changed,synth,$(SYNTH_INPUTS),rm -rf $(POWER_SYNTH_DIR) && mkdir -p $(POWER_SYNTH_DIR) \
	  && $(call synth_command,$(POWER_SYNTH_DIR),),$(POWER_SYNTH_DIR)/$(TOP).v,$(synth_signature))
	@cat $(POWER_SYNTH_DIR)/cells.rpt
	$(call run_if_changed,reduce,$(POWER_SYNTH_DIR)/$(TOP).v flow/reduce_inputs.py $(PD_REDUCE_LIBS), \
	  mkdir -p $(POWER_REDUCED_DIR) && python3 flow/reduce_inputs.py $(addprefix --lib ,$(PD_REDUCE_LIBS)) \
	  $(foreach pattern,$(PD_REDUCE_DONT_USE),--dont-use '$(pattern)') --in $(POWER_SYNTH_DIR)/$(TOP).v \
	  --out $(POWER_REDUCED_DIR)/$(TOP).v --report $(POWER_REDUCED_DIR)/reduce.rpt,$(POWER_REDUCED_DIR)/$(TOP).v,)

# LAYOUT
# Release 3.1's outline, pins, macro row, grid and spare plan
# (flow/config_power.mk)
POWER_CONFIG = $(PD_ROOT)/flow/config_power.mk
POWER_WORK ?= $(POWER_BUILD)/orfs
POWER_RESULTS = $(POWER_WORK)/results/asap7/cie/base
POWER_REPORTS = $(POWER_WORK)/reports/asap7/cie/base
POWER_FINAL = $(POWER_BUILD)/final
POWER_PLAN = $(POWER_REPORTS)/spare_plan.csv
POWER_PD = PD_WORK=$(POWER_WORK) PD_SYNTH_NETLIST=$(POWER_SYNTH_DIR)/$(TOP).v \
  PD_NETLIST=$(POWER_REDUCED_DIR)/$(TOP).v PD_SDC=$(FUNC_SDC) PD_FINAL=$(POWER_FINAL) \
  PD_CONFIG=$(POWER_CONFIG) 'PD_CONFIG_FILES=$(PD_ROOT)/flow/config.mk $(COMPACT_CONFIG) $(SPARE_CONFIG) $(POWER_CONFIG)' \
  'PD_FLOORPLAN_FILES=$(PD_ROOT)/$(COMPACT_PIN_ORDER)' \
  'PD_PLACE_FILES=$(PD_ROOT)/flow/spares.tcl $(PD_ROOT)/flow/spare_stitch.tcl' \
  'PD_CTS_FILES=$(PD_ROOT)/flow/spare_cts.tcl $(PD_ROOT)/flow/spare_post_cts.tcl $(PD_ROOT)/flow/power_cts.tcl $(PD_ROOT)/flow/power_post_cts.tcl $(PD_ROOT)/flow/scan_reorder.tcl' \
  PD_PICTURE=$(POWER_BUILD)/pictures/placed.png PD_ROUTED_PICTURE=runs/cie_power_routed.png \
  PD_FLOORPLAN_PICTURE=runs/cie_power_floorplan.png

.PHONY: place_global_power place_power cts_power global_route_power gds_power classes_power clock_depth_power units_power
place_global_power: power_synth
	$(MAKE) --no-print-directory place_global $(POWER_PD)

place_power: power_synth
	$(MAKE) --no-print-directory place $(POWER_PD)

global_route_power: power_synth
	$(MAKE) --no-print-directory global_route $(POWER_PD)

gds_power: power_synth
	$(MAKE) --no-print-directory gds $(POWER_PD)

classes_power:
	$(MAKE) --no-print-directory report_classes $(POWER_PD)

clock_depth_power:
	$(MAKE) --no-print-directory report_clock_depth $(POWER_PD)

units_power:
	$(MAKE) --no-print-directory report_units $(POWER_PD)

cts_power: power_synth
	$(MAKE) --no-print-directory cts $(POWER_PD)

# SPARE CHECK
# The spare check and its faults (flow/spare.mk) on release 3.2's layout
POWER_SPARE_VARS = SPARE_BUILD=$(POWER_BUILD)
.PHONY: check_spares_power check_spares_faults_power
check_spares_power:
	$(MAKE) --no-print-directory check_spares $(POWER_SPARE_VARS)

check_spares_faults_power:
	$(MAKE) --no-print-directory check_spares_faults $(POWER_SPARE_VARS)

# VIEWS
POWER_VIEWS = $(POWER_BUILD)/views
POWER_INTEGRATION = $(POWER_BUILD)/integration
POWER_VIEW_VARS = VIEWS_RESULTS=$(POWER_RESULTS) VIEWS_DIR=$(POWER_VIEWS) \
  INTEGRATION_LAYOUT=$(POWER_FINAL) INTEGRATION_DIR=$(POWER_INTEGRATION)
POWER_VIEWS_INPUTS = $(POWER_RESULTS)/6_final.odb $(POWER_RESULTS)/6_final.spef $(POWER_RESULTS)/6_final.def \
  $(VIEWS_SDC) $(VIEWS_SHIFT_SDC) flow/views.mk flow/views.tcl flow/abstract.tcl scripts/check_views_lef.tcl \
  $(POWER_FINAL)/$(TOP).v $(wildcard constraints/integration/*.sdc.in) constraints/integration/integration.mk \
  scripts/integration_arrivals.tcl scripts/write_integration_sdc.py

.PHONY: views_power check_abstract_power
views_power: STAMP_DIR = $(POWER_STAMPS)
views_power: gds_power
	$(call run_if_changed,views,$(POWER_VIEWS_INPUTS),$(MAKE) --no-print-directory views $(POWER_VIEW_VARS), \
	  $(POWER_VIEWS)/$(TOP).lef,$(PNR_VERSION))
	$(MAKE) --no-print-directory check_abstract_power

# A chip takes release 3.2 in place of release 3.0 or 3.1: the abstract's
# outline and pins, positions included, equal release 3.0's committed LEF.
POWER_LEF ?= $(POWER_VIEWS)/$(TOP).lef
check_abstract_power:
	@python3 scripts/compare_lef.py --reference views/cie_compact/$(TOP).lef --candidate $(POWER_LEF)

# PROJECT CHECKS
# The root Makefile's project checks on release 3.2's layout. Its bench is
# release 1.1's, so the skew runs, the array bench and the four-state
# reset run take release 3.2's patched copy, in folders of their own.
POWER_SKEW_VARS = ECO_SRC=$(POWER_SRC) ECO_SKEW_DIR=$(POWER_BUILD)/skew ECO_ARRAY_DIR=$(POWER_BUILD)/array \
  CHECK_DIR=$(POWER_BUILD)/checks
.PHONY: project_checks_power picture_floorplan_power picture_routed_power picture_congestion_power
.PHONY: equivalence_power equivalence_power_final check_reset_x_power
picture_floorplan_power:
	$(MAKE) --no-print-directory picture_floorplan $(POWER_PD)

# The routed layout with every spare group boxed and named
picture_routed_power:
	$(MAKE) --no-print-directory picture_routed $(POWER_PD) PD_ROUTED_MARKS=$(POWER_PLAN)

picture_congestion_power:
	$(MAKE) --no-print-directory picture_congestion $(POWER_PD) PD_CONGESTION_PICTURE=runs/cie_power_congestion.png \
	  'PD_CONGESTION_TITLE=cie SRAM clock gating (release 3.2)'

# The four-state reset run on the patched copy and its synthesized netlist
POWER_RESET_NETLIST ?= $(POWER_SYNTH_DIR)/$(TOP).v
check_reset_x_power: power_src
	$(MAKE) --no-print-directory check_reset_x RESET_NETLIST=$(POWER_RESET_NETLIST) 'RTL_FILES=$(call power_field,files)' \
	  CHECK_DIR=$(POWER_BUILD)/checks

project_checks_power:
	status=0; \
	$(MAKE) --no-print-directory pins_compact || status=1; \
	$(MAKE) --no-print-directory check_abstract_power || status=1; \
	$(MAKE) --no-print-directory check_spares_power || status=1; \
	$(MAKE) --no-print-directory check_spares_faults_power || status=1; \
	$(MAKE) --no-print-directory clock_depth_power || status=1; \
	$(MAKE) --no-print-directory equivalence_power_final || status=1; \
	$(MAKE) --no-print-directory project_checks PROJECT_FINAL=$(POWER_FINAL) PROJECT_RESULTS=$(POWER_RESULTS) \
	  PROJECT_VIEWS=$(POWER_VIEWS) PROJECT_SDC=$(POWER_INTEGRATION)/sdc \
	  PROJECT_SKEW='power_src eco_bench_skew eco_bench_array' $(POWER_SKEW_VARS) PROJECT_RESET=check_reset_x_power \
	  PROJECT_PICTURE=picture_floorplan_power PIN_ORDER=$(COMPACT_PIN_ORDER) CLOCK_SRAM_WINDOW=10 \
	  SHIFT_VIEW_FLAGS=--srams-unclocked INTEGRATION_FLAGS_shift=--srams-unclocked \
	  $(POWER_VIEW_VARS) $(POWER_PD) || status=1; \
	exit $$status

# The placed and the final netlist against the patched RTL
equivalence_power:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(POWER_RESULTS)/3_3_place_gp.v EQ_NAME=cie_power_place_gp \
	  EQ_DIR=$(POWER_BUILD)/equivalence/place_gp STAMP_DIR=$(POWER_STAMPS) \
	  EQ_HINTS=$(POWER_SYNTH_DIR)/stages 'RTL_FILES=$(call power_field,files)' 'RTL_INCLUDES=$(call power_field,inc)'

equivalence_power_final:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(POWER_FINAL)/$(TOP).v EQ_NAME=cie_power_final \
	  EQ_DIR=$(POWER_BUILD)/equivalence/final STAMP_DIR=$(POWER_STAMPS) \
	  EQ_HINTS=$(POWER_SYNTH_DIR)/stages 'RTL_FILES=$(call power_field,files)' 'RTL_INCLUDES=$(call power_field,inc)'

# HAND-OFF
POWER_SIGNOFF_CONFIG := signoff/cie_power.toml
POWER_SIGNOFF_OUT := build/signoff/cie_power

.PHONY: handoff_power
handoff_power:
	$(MAKE) --no-print-directory check_abstract_power
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_power HANDOFF_WORK=build/handoff_power_work \
	  HANDOFF_FINAL=$(POWER_FINAL) HANDOFF_VIEWS=$(POWER_VIEWS) HANDOFF_SDC=constraints/cie_power/integration \
	  HANDOFF_REPORT=$(POWER_SIGNOFF_OUT)/report.json \
	  HANDOFF_SIGNED='$(POWER_FINAL)/$(TOP).gds=$(POWER_FINAL)/$(TOP).gds $(POWER_FINAL)/$(TOP).def=$(POWER_FINAL)/$(TOP).def' \
	  HANDOFF_PIN_ORDER=$(COMPACT_PIN_ORDER) HANDOFF_SAME_AS='pin_order.csv=$(COMPACT_PIN_ORDER)'

# RELEASE 3.2
.PHONY: signoff_power signoff_power_run
signoff_power_run:
	status=0; \
	$(MAKE) --no-print-directory views_power || status=1; \
	$(MAKE) --no-print-directory pins_compact || status=1; \
	$(SIGNOFF_RUN) $(POWER_SIGNOFF_CONFIG) --out $(POWER_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff_power:
	status=0; \
	$(MAKE) --no-print-directory signoff_power_run || status=1; \
	$(MAKE) --no-print-directory project_checks_power || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The flow through detailed placement: the placed netlist's equivalence,
# the floorplan check, the scan check and the spare check (whose
# pass-through branch only exists after the tree). The bench on the
# patched copy runs in sign-off.
.PHONY: ci_power check_floorplan_power
ci_power:
	$(MAKE) --no-print-directory place_power
	$(MAKE) --no-print-directory equivalence_power
	$(MAKE) --no-print-directory check_floorplan_power
	$(MAKE) --no-print-directory check_scan SCAN_NETLIST=$(POWER_RESULTS)/3_3_place_gp.v
	$(MAKE) --no-print-directory check_spares $(POWER_SPARE_VARS) SPARE_CHECK_DEF=$(POWER_RESULTS)/3_place.def \
	  SPARE_CHECK_NETLIST=$(POWER_RESULTS)/3_3_place_gp.v SPARE_CHECK_REPORT=$(POWER_BUILD)/checks/spares_placed.rpt \
	  SPARE_CHECK_FLAGS=--before-tree

POWER_CHECK_FLOORPLAN_DEF ?= $(POWER_RESULTS)/3_place.def
check_floorplan_power:
	$(MAKE) --no-print-directory check_floorplan $(POWER_PD) PD_CHECK_DEF=$(POWER_CHECK_FLOORPLAN_DEF)

# IR maps of both rails from release 3.2's sign-off run
POWER_IR_DIR ?= $(POWER_SIGNOFF_OUT)/ir
.PHONY: picture_ir_power
picture_ir_power:
	python3 flow/picture_ir.py --voltages $(POWER_IR_DIR)/VDD.voltage.csv --supply 0.7 \
	  --def $(POWER_FINAL)/$(TOP).def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  --tile 0.6 --scale-pct 1 --limit-pct 2 --title 'cie SRAM clock gating (release 3.2)' --out runs/cie_power_ir_vdd.png
	python3 flow/picture_ir.py --voltages $(POWER_IR_DIR)/VSS.voltage.csv --supply 0.7 --ground \
	  --def $(POWER_FINAL)/$(TOP).def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  --tile 0.6 --scale-pct 1 --limit-pct 2 --title 'cie SRAM clock gating (release 3.2)' --out runs/cie_power_ir_vss.png
