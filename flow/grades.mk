# ONE LAYOUT FOR BOTH SPEED GRADES (RELEASES 3.3 TO 3.5)
# Release 3.2 closed with the core clock at 800 ps, and signed off at 800
# ps and at 888.88 ps on the same layout. Its RTL is release 3.2's patched
# copy with the patches under eco/grades applied after them.
GRADES_BUILD := build/cie_grades
GRADES_STAMPS = $(GRADES_BUILD)/stamps
GRADES_SRC := $(GRADES_BUILD)/src
GRADES_PATCHES = $(POWER_PATCHES) $(sort $(wildcard eco/grades/*.patch))
GRADES_SDC_DIR := constraints/cie_1250
GRADES_SDC := $(GRADES_SDC_DIR)/cie_func.sdc
# Shift mode leaves the scan enable free, so that its paths are timed.
GRADES_SHIFT_SDC := constraints/cie_grades/cie_shift.sdc

grades_field = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
  print(" ".join(v))' $(GRADES_SRC)/design.json $(1) 2>/dev/null)

# SOURCES
# The copy's own description times the 1,125 MHz grade. The 1,250 MHz
# grade's description is written beside the copy with the core clock at
# 800 ps and the grade's constraints, so that the bench and the power
# workload run at that clock.
GRADES_DESIGN_1250 := $(GRADES_BUILD)/design_1250.json

.PHONY: grades_src grades_bench grades_bench_repairs grades_bench_lanes3 grades_synth
grades_src:
	@$(call eco_copy,$(GRADES_SRC),$(GRADES_PATCHES))
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); c = d["clocks"][0]; \
	assert c["port"] == "clk"; c["period_ns"] = c["target_ns"] = 0.8; d["flow"]["sdc"] = [sys.argv[3]]; \
	text = json.dumps(d, indent=1); old = open(sys.argv[2]).read() if __import__("os").path.exists(sys.argv[2]) else ""; \
	text == old or open(sys.argv[2], "w").write(text)' $(GRADES_SRC)/design.json $(GRADES_DESIGN_1250) $(GRADES_SDC)
	@echo "grades_src: $(GRADES_SRC) from $(GRADES_PATCHES)"

# The sign-off bench's runs on the copy at both periods
grades_bench: DRY_TESTS :=
grades_bench: grades_src
	@$(call dry_bench_runs,$(GRADES_SRC),$(GRADES_BUILD)/bench,signoff)

# The two bench runs that hold the cases of the RTL repairs, and the
# pairing run again on a copy whose top has three lanes
GRADES_SRC_LANES3 := $(GRADES_BUILD)/src_lanes3

grades_bench_repairs: DRY_TESTS := +test=pairing +test=ring
grades_bench_repairs: grades_src
	@$(call dry_bench_runs,$(GRADES_SRC),$(GRADES_BUILD)/bench_repairs,)
	@$(MAKE) --no-print-directory grades_bench_lanes3

grades_bench_lanes3: DRY_TESTS := +test=pairing
grades_bench_lanes3: grades_src
	@rm -rf $(GRADES_SRC_LANES3) && cp -r $(GRADES_SRC) $(GRADES_SRC_LANES3)
	@perl -i -pe '$$n += s/^(  parameter int LANES = )4$$/$${1}3/; END { $$? = $$n == 1 ? 0 : 1 }' $(GRADES_SRC_LANES3)/rtl/cie.sv \
	  || { echo "$@: rtl/cie.sv has not one LANES default of 4"; exit 1; }
	@$(call dry_bench_runs,$(GRADES_SRC_LANES3),$(GRADES_BUILD)/bench_lanes3,)

# SYNTHESIS
# eco_synth's steps on the copy, against the 800 ps constraints
GRADES_SYNTH_DIR := $(GRADES_BUILD)/synth
GRADES_REDUCED_DIR := $(GRADES_BUILD)/reduced

grades_synth: grades_src
grades_synth: STAMP_DIR = $(GRADES_STAMPS)
grades_synth: RTL_FILES = $(call grades_field,files)
grades_synth: RTL_INCLUDES = $(call grades_field,inc)
grades_synth: FUNC_SDC = $(GRADES_SDC)
grades_synth:
	@[ -n "$(strip $(RTL_FILES))" ] || { echo "$@: $(GRADES_SRC)/design.json lists no files"; exit 1; }
	$(call run_if_changed,synth,$(SYNTH_INPUTS),rm -rf $(GRADES_SYNTH_DIR) && mkdir -p $(GRADES_SYNTH_DIR) \
	  && $(call synth_command,$(GRADES_SYNTH_DIR),),$(GRADES_SYNTH_DIR)/$(TOP).v,$(synth_signature))
	@cat $(GRADES_SYNTH_DIR)/cells.rpt
	$(call run_if_changed,reduce,$(GRADES_SYNTH_DIR)/$(TOP).v flow/reduce_inputs.py $(PD_REDUCE_LIBS), \
	  mkdir -p $(GRADES_REDUCED_DIR) && python3 flow/reduce_inputs.py $(addprefix --lib ,$(PD_REDUCE_LIBS)) \
	  $(foreach pattern,$(PD_REDUCE_DONT_USE),--dont-use '$(pattern)') --in $(GRADES_SYNTH_DIR)/$(TOP).v \
	  --out $(GRADES_REDUCED_DIR)/$(TOP).v --report $(GRADES_REDUCED_DIR)/reduce.rpt,$(GRADES_REDUCED_DIR)/$(TOP).v,)

# LAYOUT
# Release 3.2's outline, pins, macro row, grid, spare plan and SRAM clock
# gates (flow/config_grades.mk), with the 800 ps constraints
GRADES_CONFIG = $(PD_ROOT)/flow/config_grades.mk
GRADES_WORK ?= $(GRADES_BUILD)/orfs
GRADES_RESULTS = $(GRADES_WORK)/results/asap7/cie/base
GRADES_REPORTS = $(GRADES_WORK)/reports/asap7/cie/base
GRADES_FINAL = $(GRADES_BUILD)/final
GRADES_PLAN = $(GRADES_REPORTS)/spare_plan.csv
GRADES_NETLIST ?= $(GRADES_REDUCED_DIR)/$(TOP).v
GRADES_SYNTH_NETLIST ?= $(GRADES_SYNTH_DIR)/$(TOP).v
GRADES_PD = PD_WORK=$(GRADES_WORK) PD_SYNTH_NETLIST=$(GRADES_SYNTH_NETLIST) \
  PD_NETLIST=$(GRADES_NETLIST) PD_SDC=$(GRADES_SDC) PD_FINAL=$(GRADES_FINAL) \
  PD_CONFIG=$(GRADES_CONFIG) 'PD_CONFIG_FILES=$(PD_ROOT)/flow/config.mk $(COMPACT_CONFIG) $(SPARE_CONFIG) $(POWER_CONFIG) $(GRADES_CONFIG)' \
  'PD_FLOORPLAN_FILES=$(PD_ROOT)/$(COMPACT_PIN_ORDER)' \
  'PD_PLACE_FILES=$(PD_ROOT)/flow/spares.tcl $(PD_ROOT)/flow/spare_stitch.tcl' \
  'PD_CTS_FILES=$(PD_ROOT)/flow/spare_cts.tcl $(PD_ROOT)/flow/spare_post_cts.tcl $(PD_ROOT)/flow/power_cts.tcl $(PD_ROOT)/flow/power_post_cts.tcl $(PD_ROOT)/flow/scan_reorder.tcl' \
  PD_PICTURE=$(GRADES_BUILD)/pictures/placed.png PD_ROUTED_PICTURE=runs/cie_grades_routed.png \
  PD_FLOORPLAN_PICTURE=runs/cie_grades_floorplan.png

.PHONY: place_global_grades place_grades cts_grades global_route_grades gds_grades
place_global_grades: grades_synth
	$(MAKE) --no-print-directory place_global $(GRADES_PD)

place_grades: grades_synth
	$(MAKE) --no-print-directory place $(GRADES_PD)

cts_grades: grades_synth
	$(MAKE) --no-print-directory cts $(GRADES_PD)

global_route_grades: grades_synth
	$(MAKE) --no-print-directory global_route $(GRADES_PD)

gds_grades: grades_synth
	$(MAKE) --no-print-directory gds $(GRADES_PD)

# Setup by path class (CLASS_STAGE, CLASS_PARASITICS as in flow/flow.mk),
# clock depth and placement by unit
.PHONY: classes_grades clock_depth_grades units_grades
classes_grades:
	$(MAKE) --no-print-directory report_classes $(GRADES_PD)

clock_depth_grades:
	$(MAKE) --no-print-directory report_clock_depth $(GRADES_PD)

units_grades:
	$(MAKE) --no-print-directory report_units $(GRADES_PD)

# TRIAL
# Release 3.2's netlist, synthesized against 888.88 ps, through release
# 3.2's layout flow with the 800 ps constraints, nothing else changed.
# TRIAL_STAGE takes it as far as asked, and the class report runs on any
# stage with GRADES_WORK set to the trial's folder.
GRADES_TRIAL_WORK := $(GRADES_BUILD)/trial
GRADES_TRIAL_STAGE ?= global_route
.PHONY: trial_grades
trial_grades: GRADES_WORK = $(GRADES_TRIAL_WORK)
trial_grades: GRADES_NETLIST = $(POWER_REDUCED_DIR)/$(TOP).v
trial_grades: GRADES_SYNTH_NETLIST = $(POWER_SYNTH_DIR)/$(TOP).v
trial_grades: GRADES_CONFIG = $(POWER_CONFIG)
trial_grades: power_synth
	$(MAKE) --no-print-directory $(GRADES_TRIAL_STAGE) $(GRADES_PD) PD_FINAL=$(GRADES_TRIAL_WORK)/final \
	  PD_ROUTED_PICTURE=$(GRADES_TRIAL_WORK)/routed.png PD_FLOORPLAN_PICTURE=$(GRADES_TRIAL_WORK)/floorplan.png

# SPARE CHECK
GRADES_SPARE_VARS = SPARE_BUILD=$(GRADES_BUILD)
.PHONY: check_spares_grades check_spares_faults_grades
check_spares_grades:
	$(MAKE) --no-print-directory check_spares $(GRADES_SPARE_VARS)

check_spares_faults_grades:
	$(MAKE) --no-print-directory check_spares_faults $(GRADES_SPARE_VARS)

# VIEWS AND INTEGRATION CONSTRAINTS
# One set of views, written from the 800 ps constraints, serves both
# grades. The integration constraints are written for each grade from its
# own template and block constraints.
GRADES_VIEWS = $(GRADES_BUILD)/views
GRADES_INTEGRATION_1250 = $(GRADES_BUILD)/integration_1250
GRADES_INTEGRATION_1125 = $(GRADES_BUILD)/integration_1125
GRADES_SHIFT_VARS = VIEWS_SHIFT_SDC=constraints/cie_grades/cie_views_shift.sdc \
  INTEGRATION_TEMPLATE_shift=constraints/cie_grades/cie_shift.sdc.in INTEGRATION_BLOCK_SDC_shift=$(GRADES_SHIFT_SDC) \
  'INTEGRATION_PORTS=$(INTEGRATION_PORTS) scan_en'
GRADES_VIEW_VARS = VIEWS_RESULTS=$(GRADES_RESULTS) VIEWS_DIR=$(GRADES_VIEWS) $(GRADES_SHIFT_VARS) \
  VIEWS_SDC=$(GRADES_SDC_DIR)/cie_views.sdc PAIR_SDC=tests/cases/cie_pair_1250.sdc \
  INTEGRATION_LAYOUT=$(GRADES_FINAL) INTEGRATION_DIR=$(GRADES_INTEGRATION_1250) \
  INTEGRATION_TEMPLATE_func=$(GRADES_SDC_DIR)/integration/cie_func.sdc.in INTEGRATION_BLOCK_SDC_func=$(GRADES_SDC) \
  CLOCK_SDC_func=$(GRADES_SDC)
GRADES_1125_VARS = VIEWS_RESULTS=$(GRADES_RESULTS) VIEWS_DIR=$(GRADES_VIEWS) $(GRADES_SHIFT_VARS) PAIR_SDC=tests/cases/cie_pair.sdc \
  INTEGRATION_LAYOUT=$(GRADES_FINAL) INTEGRATION_DIR=$(GRADES_INTEGRATION_1125)
GRADES_VIEWS_INPUTS = $(GRADES_RESULTS)/6_final.odb $(GRADES_RESULTS)/6_final.spef $(GRADES_RESULTS)/6_final.def \
  $(GRADES_SDC) $(GRADES_SDC_DIR)/cie_views.sdc constraints/cie_grades/cie_views_shift.sdc $(GRADES_SHIFT_SDC) \
  constraints/cie_grades/cie_shift.sdc.in constraints/cie_func.sdc \
  flow/views.mk flow/views.tcl flow/abstract.tcl scripts/check_views_lef.tcl $(GRADES_FINAL)/$(TOP).v \
  $(GRADES_SDC_DIR)/integration/cie_func.sdc.in $(wildcard constraints/integration/*.sdc.in) \
  constraints/integration/integration.mk scripts/integration_arrivals.tcl scripts/write_integration_sdc.py

.PHONY: views_grades check_abstract_grades
views_grades: STAMP_DIR = $(GRADES_STAMPS)
views_grades: gds_grades
	$(call run_if_changed,views,$(GRADES_VIEWS_INPUTS),$(MAKE) --no-print-directory views $(GRADES_VIEW_VARS) \
	  && $(MAKE) --no-print-directory integration_sdc $(GRADES_1125_VARS), \
	  $(GRADES_VIEWS)/$(TOP).lef,$(PNR_VERSION))
	$(MAKE) --no-print-directory check_abstract_grades

# A chip takes release 3.5 in place of releases 3.0 to 3.4: the abstract's
# outline and pins equal release 3.0's committed LEF.
GRADES_LEF ?= $(GRADES_VIEWS)/$(TOP).lef
check_abstract_grades:
	@python3 scripts/compare_lef.py --reference views/cie_compact/$(TOP).lef --candidate $(GRADES_LEF)

# PROJECT CHECKS
# The root Makefile's project checks on release 3.5's layout at 800 ps,
# with the skew runs and the array bench on the patched copy at 800 ps,
# then what depends on the period at 888.88 ps: model check B, the
# integration constraints, the four-state reset run and the array bench.
GRADES_SKEW_VARS = ECO_SRC=$(GRADES_SRC) ECO_SKEW_DIR=$(GRADES_BUILD)/skew ECO_ARRAY_DIR=$(GRADES_BUILD)/array \
  CHECK_DIR=$(GRADES_BUILD)/checks SIM_PLUSARGS=+period_ns=0.8
GRADES_RESET_NETLIST ?= $(GRADES_SYNTH_DIR)/$(TOP).v
GRADES_RESET_DIR = $(GRADES_BUILD)/reset
GRADES_RESET_TB_1250 = $(GRADES_RESET_DIR)/cie_reset_tb_1250.sv

.PHONY: project_checks_grades project_checks_grades_1125 check_reset_x_grades check_reset_x_grades_1250
.PHONY: equivalence_grades equivalence_grades_final picture_floorplan_grades picture_routed_grades picture_congestion_grades

# The four-state reset run at 888.88 ps, the bench's own period
check_reset_x_grades: grades_src
	$(MAKE) --no-print-directory check_reset_x RESET_NETLIST=$(GRADES_RESET_NETLIST) 'RTL_FILES=$(call grades_field,files)' \
	  CHECK_DIR=$(GRADES_BUILD)/checks RESET_DIR=$(GRADES_RESET_DIR)/1125

# The same run from a copy of the bench with the core clock at 800 ps,
# which must differ from it in that line alone
check_reset_x_grades_1250: grades_src
	@mkdir -p $(GRADES_RESET_DIR)
	@{ echo '// Generated by make check_reset_x_grades_1250 from tb/reset/cie_reset_tb.sv: the core clock period is 0.8 ns.'; \
	  perl -pe '$$n += s/^(\s*localparam real CORE_PERIOD = )0\.88888;/$${1}0.8;/; END { $$? = $$n == 1 ? 0 : 1 }' \
	    tb/reset/cie_reset_tb.sv; } > $(GRADES_RESET_TB_1250) \
	  || { echo "$@: tb/reset/cie_reset_tb.sv has not one core clock period of 0.88888 ns"; exit 1; }
	@[ "$$(diff tb/reset/cie_reset_tb.sv $(GRADES_RESET_TB_1250) | grep -c '^[<>]')" = 3 ] \
	  || { echo "$@: the copy differs from the bench in more than its period"; exit 1; }
	$(MAKE) --no-print-directory check_reset_x RESET_NETLIST=$(GRADES_RESET_NETLIST) 'RTL_FILES=$(call grades_field,files)' \
	  CHECK_DIR=$(GRADES_BUILD)/checks RESET_TB=$(GRADES_RESET_TB_1250) RESET_DIR=$(GRADES_RESET_DIR)/1250

picture_floorplan_grades:
	$(MAKE) --no-print-directory picture_floorplan $(GRADES_PD)

# The routed layout with every spare group boxed and named
picture_routed_grades:
	$(MAKE) --no-print-directory picture_routed $(GRADES_PD) PD_ROUTED_MARKS=$(GRADES_PLAN)

picture_congestion_grades:
	$(MAKE) --no-print-directory picture_congestion $(GRADES_PD) PD_CONGESTION_PICTURE=runs/cie_grades_congestion.png \
	  'PD_CONGESTION_TITLE=cie one layout for both grades (release 3.5)'

project_checks_grades:
	status=0; \
	$(MAKE) --no-print-directory pins_compact || status=1; \
	$(MAKE) --no-print-directory check_abstract_grades || status=1; \
	$(MAKE) --no-print-directory check_spares_grades || status=1; \
	$(MAKE) --no-print-directory check_spares_faults_grades || status=1; \
	$(MAKE) --no-print-directory clock_depth_grades || status=1; \
	$(MAKE) --no-print-directory equivalence_grades_final || status=1; \
	$(MAKE) --no-print-directory project_checks PROJECT_FINAL=$(GRADES_FINAL) PROJECT_RESULTS=$(GRADES_RESULTS) \
	  PROJECT_VIEWS=$(GRADES_VIEWS) PROJECT_SDC=$(GRADES_INTEGRATION_1250)/sdc \
	  PROJECT_SKEW='grades_src eco_bench_skew eco_bench_array' $(GRADES_SKEW_VARS) PROJECT_RESET=check_reset_x_grades_1250 \
	  PROJECT_PICTURE=picture_floorplan_grades PIN_ORDER=$(COMPACT_PIN_ORDER) CLOCK_SRAM_WINDOW=10 \
	  $(GRADES_VIEW_VARS) $(GRADES_PD) || status=1; \
	$(MAKE) --no-print-directory project_checks_grades_1125 || status=1; \
	exit $$status

project_checks_grades_1125:
	status=0; \
	$(MAKE) --no-print-directory check_abutted_pair $(GRADES_1125_VARS) || status=1; \
	$(MAKE) --no-print-directory check_integration_sdc $(GRADES_1125_VARS) INTEGRATION_SDC_DIR=$(GRADES_INTEGRATION_1125)/sdc \
	  || status=1; \
	$(MAKE) --no-print-directory check_reset_x_grades || status=1; \
	$(MAKE) --no-print-directory eco_bench_array ECO_SRC=$(GRADES_SRC) ECO_ARRAY_DIR=$(GRADES_BUILD)/array_1125 || status=1; \
	exit $$status

# The placed and the final netlist against the patched RTL
equivalence_grades:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(GRADES_RESULTS)/3_3_place_gp.v EQ_NAME=cie_grades_place_gp \
	  EQ_DIR=$(GRADES_BUILD)/equivalence/place_gp STAMP_DIR=$(GRADES_STAMPS) \
	  EQ_HINTS=$(GRADES_SYNTH_DIR)/stages 'RTL_FILES=$(call grades_field,files)' 'RTL_INCLUDES=$(call grades_field,inc)'

equivalence_grades_final:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(GRADES_FINAL)/$(TOP).v EQ_NAME=cie_grades_final \
	  EQ_DIR=$(GRADES_BUILD)/equivalence/final STAMP_DIR=$(GRADES_STAMPS) \
	  EQ_HINTS=$(GRADES_SYNTH_DIR)/stages 'RTL_FILES=$(call grades_field,files)' 'RTL_INCLUDES=$(call grades_field,inc)'

# HAND-OFF
# One folder for each grade, with the same GDS, LEF, views, netlist and
# SPEF, and the grade's own integration constraints and sign-off report.
GRADES_SIGNOFF_OUT_1250 := build/signoff/cie_grades_1250
GRADES_SIGNOFF_OUT_1125 := build/signoff/cie_grades_1125

.PHONY: handoff_grades
handoff_grades:
	$(MAKE) --no-print-directory check_abstract_grades
	for grade in 1250 1125; do \
	  $(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_grades_$$grade HANDOFF_WORK=build/handoff_grades_$${grade}_work \
	    HANDOFF_FINAL=$(GRADES_FINAL) HANDOFF_VIEWS=$(GRADES_VIEWS) HANDOFF_SDC=constraints/cie_grades/integration_$$grade \
	    HANDOFF_REPORT=build/signoff/cie_grades_$$grade/report.json \
	    HANDOFF_SIGNED='$(GRADES_FINAL)/$(TOP).gds=$(GRADES_FINAL)/$(TOP).gds $(GRADES_FINAL)/$(TOP).def=$(GRADES_FINAL)/$(TOP).def' \
	    HANDOFF_PIN_ORDER=$(COMPACT_PIN_ORDER) HANDOFF_SAME_AS='pin_order.csv=$(COMPACT_PIN_ORDER) cie.lef=views/cie_compact/$(TOP).lef' \
	    || exit 1; \
	done

# RELEASE 3.5
# The layout, its views and both grades' integration constraints, then
# sign-off at 800 ps and at 888.88 ps, one after the other
.PHONY: signoff_grades signoff_grades_run signoff_grades_release signoff_grades_1250_run signoff_grades_1125_run
signoff_grades_release:
	status=0; \
	$(MAKE) --no-print-directory views_grades || status=1; \
	$(MAKE) --no-print-directory pins_compact || status=1; \
	$(MAKE) --no-print-directory grades_src || status=1; \
	exit $$status

signoff_grades_1250_run:
	$(SIGNOFF_RUN) signoff/cie_grades_1250.toml --out $(GRADES_SIGNOFF_OUT_1250) $(SIGNOFF_FLAGS)

signoff_grades_1125_run:
	$(SIGNOFF_RUN) signoff/cie_grades_1125.toml --out $(GRADES_SIGNOFF_OUT_1125) $(SIGNOFF_FLAGS)

signoff_grades_run:
	status=0; \
	$(MAKE) --no-print-directory signoff_grades_release || status=1; \
	$(MAKE) --no-print-directory signoff_grades_1250_run || status=1; \
	$(MAKE) --no-print-directory signoff_grades_1125_run || status=1; \
	exit $$status

signoff_grades:
	status=0; \
	$(MAKE) --no-print-directory signoff_grades_run || status=1; \
	$(MAKE) --no-print-directory project_checks_grades || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The flow through detailed placement: the placed netlist's equivalence,
# the floorplan check, the scan check and the spare check before the tree
.PHONY: ci_grades check_floorplan_grades
ci_grades:
	$(MAKE) --no-print-directory grades_bench_repairs
	$(MAKE) --no-print-directory place_grades
	$(MAKE) --no-print-directory equivalence_grades
	$(MAKE) --no-print-directory check_floorplan_grades
	$(MAKE) --no-print-directory check_scan SCAN_NETLIST=$(GRADES_RESULTS)/3_3_place_gp.v
	$(MAKE) --no-print-directory check_spares $(GRADES_SPARE_VARS) SPARE_CHECK_DEF=$(GRADES_RESULTS)/3_place.def \
	  SPARE_CHECK_NETLIST=$(GRADES_RESULTS)/3_3_place_gp.v SPARE_CHECK_REPORT=$(GRADES_BUILD)/checks/spares_placed.rpt \
	  SPARE_CHECK_FLAGS=--before-tree

GRADES_CHECK_FLOORPLAN_DEF ?= $(GRADES_RESULTS)/3_place.def
check_floorplan_grades:
	$(MAKE) --no-print-directory check_floorplan $(GRADES_PD) PD_CHECK_DEF=$(GRADES_CHECK_FLOORPLAN_DEF)

# IR maps of both rails from the 1,250 MHz sign-off run
GRADES_IR_DIR ?= $(GRADES_SIGNOFF_OUT_1250)/ir
.PHONY: picture_ir_grades
picture_ir_grades:
	python3 flow/picture_ir.py --voltages $(GRADES_IR_DIR)/VDD.voltage.csv --supply 0.7 \
	  --def $(GRADES_FINAL)/$(TOP).def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  --tile 0.6 --scale-pct 1 --limit-pct 2 --title 'cie one layout for both grades (release 3.5), 1,250 MHz' \
	  --out runs/cie_grades_ir_vdd.png
	python3 flow/picture_ir.py --voltages $(GRADES_IR_DIR)/VSS.voltage.csv --supply 0.7 --ground \
	  --def $(GRADES_FINAL)/$(TOP).def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  --tile 0.6 --scale-pct 1 --limit-pct 2 --title 'cie one layout for both grades (release 3.5), 1,250 MHz' \
	  --out runs/cie_grades_ir_vss.png

# POWER AT BOTH GRADES
# Sign-off's power by kind at each grade, and the idle power of one copy
# and of four at each grade's clock
.PHONY: power_grades idle_power_grades
power_grades:
	$(MAKE) --no-print-directory power_breakdown POWER_RUN=$(GRADES_SIGNOFF_OUT_1250) POWER_NAME=cie_grades_1250
	$(MAKE) --no-print-directory power_breakdown POWER_RUN=$(GRADES_SIGNOFF_OUT_1125) POWER_NAME=cie_grades_1125

idle_power_grades:
	$(MAKE) --no-print-directory idle_power IDLE_LAYOUT=$(GRADES_FINAL) IDLE_SPEF=$(GRADES_SIGNOFF_OUT_1250)/parasitics/TT.spef \
	  IDLE_NAME=grades_1250 IDLE_SDC=$(GRADES_SDC) IDLE_PLUSARGS=+period_ns=0.8
	$(MAKE) --no-print-directory idle_power IDLE_LAYOUT=$(GRADES_FINAL) IDLE_SPEF=$(GRADES_SIGNOFF_OUT_1125)/parasitics/TT.spef \
	  IDLE_NAME=grades_1125 IDLE_SDC=constraints/cie_func.sdc

# TAPS FOR A METAL-ONLY FIX
# Register outputs and nets with at least 30 ps of setup slack at SS at
# 800 ps, by unit, on the final layout. Units come from the register
# cones of the final netlist (scripts/synth_units.py).
GRADES_TAP_SLACK_PS := 30
.PHONY: tap_slack_grades
tap_slack_grades:
	$(MAKE) --no-print-directory report_tap_slack $(GRADES_PD) CLASS_STAGE=6_final
	@mkdir -p $(GRADES_BUILD)/checks
	python3 scripts/synth_units.py --netlist $(GRADES_RESULTS)/6_final.v --name final --spare-prefix ecospare_ \
	  --cells $(GRADES_BUILD)/checks/cell_units.tsv > $(GRADES_BUILD)/checks/final_units.txt
	python3 scripts/tap_slack.py --pins $(GRADES_REPORTS)/6_final_tap_slack.tsv --units $(GRADES_BUILD)/checks/cell_units.tsv \
	  --slack-ps $(GRADES_TAP_SLACK_PS) --out $(GRADES_BUILD)/checks/tap_slack.rpt
