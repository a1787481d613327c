# SPARE CELLS (RELEASE 3.1)
# Release 3.0's netlist, outline, pins, macros and grid, with spare groups
# in the base layers (flow/config_spare.mk, flow/spares.tcl).
SPARE_BUILD := build/cie_spare
SPARE_STAMPS = $(SPARE_BUILD)/stamps
SPARE_CONFIG = $(PD_ROOT)/flow/config_spare.mk

# LAYOUT
SPARE_WORK ?= $(SPARE_BUILD)/orfs
SPARE_RESULTS = $(SPARE_WORK)/results/asap7/cie/base
SPARE_REPORTS = $(SPARE_WORK)/reports/asap7/cie/base
SPARE_FINAL = $(SPARE_BUILD)/final
SPARE_PLAN = $(SPARE_REPORTS)/spare_plan.csv
SPARE_PD = PD_WORK=$(SPARE_WORK) PD_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v \
  PD_NETLIST=$(ECO_REDUCED_DIR)/$(TOP).v PD_SDC=$(FUNC_SDC) PD_FINAL=$(SPARE_FINAL) \
  PD_CONFIG=$(SPARE_CONFIG) 'PD_CONFIG_FILES=$(PD_ROOT)/flow/config.mk $(COMPACT_CONFIG) $(SPARE_CONFIG)' \
  'PD_FLOORPLAN_FILES=$(PD_ROOT)/$(COMPACT_PIN_ORDER)' \
  'PD_PLACE_FILES=$(PD_ROOT)/flow/spares.tcl $(PD_ROOT)/flow/spare_stitch.tcl' \
  'PD_CTS_FILES=$(PD_ROOT)/flow/spare_cts.tcl $(PD_ROOT)/flow/spare_post_cts.tcl' \
  PD_PICTURE=$(SPARE_BUILD)/pictures/placed.png PD_ROUTED_PICTURE=runs/cie_spare_routed.png \
  PD_FLOORPLAN_PICTURE=runs/cie_spare_floorplan.png

.PHONY: place_global_spare place_spare global_route_spare gds_spare classes_spare clock_depth_spare units_spare
place_global_spare: eco_synth
	$(MAKE) --no-print-directory place_global $(SPARE_PD)

place_spare: eco_synth
	$(MAKE) --no-print-directory place $(SPARE_PD)

global_route_spare: eco_synth
	$(MAKE) --no-print-directory global_route $(SPARE_PD)

gds_spare: eco_synth
	$(MAKE) --no-print-directory gds $(SPARE_PD)

classes_spare:
	$(MAKE) --no-print-directory report_classes $(SPARE_PD)

clock_depth_spare:
	$(MAKE) --no-print-directory report_clock_depth $(SPARE_PD)

units_spare:
	$(MAKE) --no-print-directory report_units $(SPARE_PD)

# TRIAL
# The flow above in another work folder, for a placement try beside the
# released run's databases
SPARE_TRIAL_STAGE ?= global_route
SPARE_TRIAL_WORK ?= $(SPARE_BUILD)/trial
SPARE_TRIAL_CONFIG ?= $(SPARE_CONFIG)
SPARE_TRIAL_PLACE_FILES ?=
SPARE_TRIAL_PICTURE ?= $(SPARE_TRIAL_WORK)/congestion.png
SPARE_TRIAL_PD = $(SPARE_PD) PD_WORK=$(SPARE_TRIAL_WORK) PD_CONFIG=$(SPARE_TRIAL_CONFIG) \
  'PD_CONFIG_FILES=$(PD_ROOT)/flow/config.mk $(COMPACT_CONFIG) $(SPARE_CONFIG) $(SPARE_TRIAL_CONFIG)' \
  'PD_PLACE_FILES=$(PD_ROOT)/flow/spares.tcl $(PD_ROOT)/flow/spare_stitch.tcl $(SPARE_TRIAL_PLACE_FILES)' \
  PD_PICTURE=$(SPARE_TRIAL_WORK)/cie_placed.png PD_FINAL=$(SPARE_TRIAL_WORK)/final

.PHONY: trial_spare trial_spare_classes trial_spare_congestion
trial_spare: eco_synth
	$(MAKE) --no-print-directory $(SPARE_TRIAL_STAGE) $(SPARE_TRIAL_PD)

trial_spare_classes:
	$(MAKE) --no-print-directory report_classes $(SPARE_TRIAL_PD) CLASS_STAGE=5_1_grt CLASS_PARASITICS=global_route

trial_spare_congestion:
	$(MAKE) --no-print-directory picture_congestion $(SPARE_TRIAL_PD) \
	  PD_CONGESTION_PICTURE=$(SPARE_TRIAL_PICTURE) 'PD_CONGESTION_TITLE=$(SPARE_TRIAL_TITLE)'

# FFT ENGINE PLACEMENT TRY
# FFT engine A's registers held in a region below the registration macros
# (flow/config_spare_fft.mk), judged at global routing against the released
# placement
SPARE_FFT_TRY = SPARE_TRIAL_CONFIG=$(PD_ROOT)/flow/config_spare_fft.mk \
  SPARE_TRIAL_PLACE_FILES=$(PD_ROOT)/flow/fft_region.tcl SPARE_TRIAL_WORK=$(SPARE_BUILD)/trial_fft
.PHONY: trial_spare_fft
trial_spare_fft:
	$(MAKE) --no-print-directory trial_spare $(SPARE_FFT_TRY)
	$(MAKE) --no-print-directory trial_spare_classes $(SPARE_FFT_TRY)
	$(MAKE) --no-print-directory trial_spare_congestion $(SPARE_FFT_TRY) \
	  SPARE_TRIAL_PICTURE=runs/cie_spare_fft_trial_congestion.png 'SPARE_TRIAL_TITLE=release 3.1 try: FFT engine A in a region'
	$(MAKE) --no-print-directory report_units $(SPARE_TRIAL_PD) $(SPARE_FFT_TRY)

# SPARE CHECK
# Every planned spare at its place with its master, inputs on tie nets,
# functional outputs open, flops on their clock and in a chain, and the
# distance from each unit's registers to the nearest group. Seen to fail on
# a spare removed from a copy of the DEF and on a spare whose output drives
# a functional pin: make check_spares_faults
SPARE_CHECK_DEF ?= $(SPARE_FINAL)/$(TOP).def
SPARE_CHECK_NETLIST ?= $(SPARE_FINAL)/$(TOP).v
SPARE_CHECK_REPORT ?= $(SPARE_BUILD)/checks/spares.rpt
SPARE_CHECK_FLAGS ?=
.PHONY: check_spares check_spares_faults
check_spares:
	@mkdir -p $(dir $(SPARE_CHECK_REPORT))
	python3 scripts/check_spares.py --plan $(SPARE_PLAN) --def $(SPARE_CHECK_DEF) --netlist $(SPARE_CHECK_NETLIST) \
	  --chains $(SPARE_REPORTS)/scan_chains.rpt --prefix ecospare_ --reach 15 --report $(SPARE_CHECK_REPORT) \
	  $(SPARE_CHECK_FLAGS)

SPARE_FAULT_DIR := $(SPARE_BUILD)/checks/faults
check_spares_faults:
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)
	python3 tests/faults/spare_faults.py --def $(SPARE_CHECK_DEF) --netlist $(SPARE_CHECK_NETLIST) --out $(SPARE_FAULT_DIR)
	@for fault in removed connected; do \
	  if $(MAKE) --no-print-directory check_spares SPARE_CHECK_DEF=$(SPARE_FAULT_DIR)/$$fault.def \
	    SPARE_CHECK_NETLIST=$(SPARE_FAULT_DIR)/$$fault.v SPARE_CHECK_REPORT=$(SPARE_FAULT_DIR)/$$fault.rpt \
	    > $(SPARE_FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "check_spares_faults: the check passed on the $$fault spare"; exit 1; \
	  fi; \
	  echo "check_spares_faults: fails on the $$fault spare: $$(grep -m1 FAIL $(SPARE_FAULT_DIR)/$$fault.log)"; \
	done

# VIEWS
SPARE_VIEWS = $(SPARE_BUILD)/views
SPARE_INTEGRATION = $(SPARE_BUILD)/integration
SPARE_VIEW_VARS = VIEWS_RESULTS=$(SPARE_RESULTS) VIEWS_DIR=$(SPARE_VIEWS) \
  INTEGRATION_LAYOUT=$(SPARE_FINAL) INTEGRATION_DIR=$(SPARE_INTEGRATION)
SPARE_VIEWS_INPUTS = $(SPARE_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.spef $(SPARE_RESULTS)/6_final.def \
  $(VIEWS_SDC) $(VIEWS_SHIFT_SDC) flow/views.mk flow/views.tcl flow/abstract.tcl scripts/check_views_lef.tcl \
  $(SPARE_FINAL)/$(TOP).v $(wildcard constraints/integration/*.sdc.in) constraints/integration/integration.mk \
  scripts/integration_arrivals.tcl scripts/write_integration_sdc.py

.PHONY: views_spare check_abstract_spare
views_spare: STAMP_DIR = $(SPARE_STAMPS)
views_spare: gds_spare
	$(call run_if_changed,views,$(SPARE_VIEWS_INPUTS),$(MAKE) --no-print-directory views $(SPARE_VIEW_VARS), \
	  $(SPARE_VIEWS)/$(TOP).lef,$(PNR_VERSION))
	$(MAKE) --no-print-directory check_abstract_spare

# A chip takes release 3.1 in place of release 3.0: the abstract's outline
# and pins, positions included, equal release 3.0's committed LEF.
SPARE_LEF ?= $(SPARE_VIEWS)/$(TOP).lef
check_abstract_spare:
	@python3 scripts/compare_lef.py --reference views/cie_compact/$(TOP).lef --candidate $(SPARE_LEF)

# PROJECT CHECKS
# The root Makefile's project checks on the layout with spares. Its RTL and
# clock are release 1.1's, so the skew runs, the array bench and the
# four-state reset run are release 1.1's targets, in folders of their own.
SPARE_SKEW_VARS = ECO_SKEW_DIR=$(SPARE_BUILD)/skew ECO_ARRAY_DIR=$(SPARE_BUILD)/array CHECK_DIR=$(SPARE_BUILD)/checks
.PHONY: project_checks_spare picture_floorplan_spare picture_routed_spare equivalence_spare equivalence_spare_final
picture_floorplan_spare:
	$(MAKE) --no-print-directory picture_floorplan $(SPARE_PD)

# The routed layout with every spare group boxed and named
picture_routed_spare:
	$(MAKE) --no-print-directory picture_routed $(SPARE_PD) PD_ROUTED_MARKS=$(SPARE_PLAN)

picture_congestion_spare:
	$(MAKE) --no-print-directory picture_congestion $(SPARE_PD) PD_CONGESTION_PICTURE=runs/cie_spare_congestion.png \
	  'PD_CONGESTION_TITLE=cie spare cells (release 3.1)'

project_checks_spare:
	status=0; \
	$(MAKE) --no-print-directory pins_compact || status=1; \
	$(MAKE) --no-print-directory check_abstract_spare || status=1; \
	$(MAKE) --no-print-directory check_spares || status=1; \
	$(MAKE) --no-print-directory check_spares_faults || status=1; \
	$(MAKE) --no-print-directory equivalence_spare_final || status=1; \
	$(MAKE) --no-print-directory project_checks PROJECT_FINAL=$(SPARE_FINAL) PROJECT_RESULTS=$(SPARE_RESULTS) \
	  PROJECT_VIEWS=$(SPARE_VIEWS) PROJECT_SDC=$(SPARE_INTEGRATION)/sdc \
	  PROJECT_SKEW='eco_src eco_bench_skew eco_bench_array' $(SPARE_SKEW_VARS) PROJECT_RESET=check_reset_x_eco \
	  PROJECT_PICTURE=picture_floorplan_spare PIN_ORDER=$(COMPACT_PIN_ORDER) $(SPARE_VIEW_VARS) $(SPARE_PD) || status=1; \
	$(MAKE) --no-print-directory clock_depth_spare || status=1; \
	exit $$status

# The placed and the final netlist, spares included, against the patched RTL
equivalence_spare:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(SPARE_RESULTS)/3_3_place_gp.v EQ_NAME=cie_spare_place_gp \
	  EQ_DIR=$(SPARE_BUILD)/equivalence/place_gp STAMP_DIR=$(SPARE_STAMPS) \
	  EQ_HINTS=$(ECO_SYNTH_DIR)/stages 'RTL_FILES=$(call eco_field,files)' 'RTL_INCLUDES=$(call eco_field,inc)'

equivalence_spare_final:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(SPARE_FINAL)/$(TOP).v EQ_NAME=cie_spare_final \
	  EQ_DIR=$(SPARE_BUILD)/equivalence/final STAMP_DIR=$(SPARE_STAMPS) \
	  EQ_HINTS=$(ECO_SYNTH_DIR)/stages 'RTL_FILES=$(call eco_field,files)' 'RTL_INCLUDES=$(call eco_field,inc)'

# HAND-OFF
SPARE_SIGNOFF_CONFIG := signoff/cie_spare.toml
SPARE_SIGNOFF_OUT := build/signoff/cie_spare

.PHONY: handoff_spare
handoff_spare:
	$(MAKE) --no-print-directory check_abstract_spare
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_spare HANDOFF_WORK=build/handoff_spare_work \
	  HANDOFF_FINAL=$(SPARE_FINAL) HANDOFF_VIEWS=$(SPARE_VIEWS) HANDOFF_SDC=constraints/cie_spare/integration \
	  HANDOFF_REPORT=$(SPARE_SIGNOFF_OUT)/report.json \
	  HANDOFF_SIGNED='$(SPARE_FINAL)/$(TOP).gds=$(SPARE_FINAL)/$(TOP).gds $(SPARE_FINAL)/$(TOP).def=$(SPARE_FINAL)/$(TOP).def' \
	  HANDOFF_PIN_ORDER=$(COMPACT_PIN_ORDER) HANDOFF_SAME_AS='pin_order.csv=$(COMPACT_PIN_ORDER)'

# RELEASE 3.1
.PHONY: signoff_spare signoff_spare_run
signoff_spare_run:
	status=0; \
	$(MAKE) --no-print-directory views_spare || status=1; \
	$(MAKE) --no-print-directory pins_compact || status=1; \
	$(SIGNOFF_RUN) $(SPARE_SIGNOFF_CONFIG) --out $(SPARE_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff_spare:
	status=0; \
	$(MAKE) --no-print-directory signoff_spare_run || status=1; \
	$(MAKE) --no-print-directory project_checks_spare || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The flow through detailed placement with the spares: the placed
# netlist's equivalence with the spares in it, the floorplan check and the
# scan check. The early sign-off (make early_spare) stays out of CI, which
# would pass 20 minutes with it; release 3.0's runs there on the same
# settings.
SPARE_EARLY_OUT := build/signoff_spare_early

.PHONY: early_spare ci_spare check_floorplan_spare
early_spare: STAMP_DIR = $(SPARE_STAMPS)
early_spare:
	$(call run_if_changed,early_spare,$(SPARE_RESULTS)/3_3_place_gp.def $(FUNC_SDC) constraints/cie_shift.sdc \
	  $(SPARE_SIGNOFF_CONFIG) signoff/cie_spare.limits.toml $(ECO_SRC)/design.json,$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) \
	  --early $(SPARE_RESULTS)/3_3_place_gp.def --out $(SPARE_EARLY_OUT),$(SPARE_EARLY_OUT)/report.json,$(SIGNOFF_VERSION))

ci_spare:
	$(MAKE) --no-print-directory place_spare
	$(MAKE) --no-print-directory equivalence_spare
	$(MAKE) --no-print-directory check_floorplan_spare
	$(MAKE) --no-print-directory check_scan SCAN_NETLIST=$(SPARE_RESULTS)/3_3_place_gp.v

SPARE_CHECK_FLOORPLAN_DEF ?= $(SPARE_RESULTS)/3_place.def
check_floorplan_spare:
	$(MAKE) --no-print-directory check_floorplan $(SPARE_PD) PD_CHECK_DEF=$(SPARE_CHECK_FLOORPLAN_DEF)

# IR maps of both rails from release 3.1's sign-off run, drawn as release
# 3.0's are (flow/compact.mk)
SPARE_IR_DIR ?= $(SPARE_SIGNOFF_OUT)/ir
.PHONY: picture_ir_spare
picture_ir_spare:
	python3 flow/picture_ir.py --voltages $(SPARE_IR_DIR)/VDD.voltage.csv --supply 0.7 \
	  --def $(SPARE_FINAL)/$(TOP).def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  --tile 0.6 --scale-pct 1 --limit-pct 2 --title 'cie spare cells (release 3.1)' --out runs/cie_spare_ir_vdd.png
	python3 flow/picture_ir.py --voltages $(SPARE_IR_DIR)/VSS.voltage.csv --supply 0.7 --ground \
	  --def $(SPARE_FINAL)/$(TOP).def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  --tile 0.6 --scale-pct 1 --limit-pct 2 --title 'cie spare cells (release 3.1)' --out runs/cie_spare_ir_vss.png
