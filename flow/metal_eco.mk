# METAL-ONLY ECO
# The change of METAL_ECO_CHANGE goes onto free spare cells of release 3.1's
# routed and filled database, on metal alone (flow/metal_eco.tcl). Every
# stage writes under $(METAL_ECO_BUILD) and runs again only when the content
# of its inputs changes.
METAL_ECO_BUILD ?= build/metal_eco
METAL_ECO_STAMPS = $(METAL_ECO_BUILD)/stamps
METAL_ECO_START_DIR ?= build/cie_spare/orfs/results/asap7/cie/base
METAL_ECO_PLAN ?= build/cie_spare/orfs/reports/asap7/cie/base/spare_plan.csv
METAL_ECO_CHANGE ?= eco/metal_dry_run/change.eco
METAL_ECO_CONFIG ?= $(PD_ROOT)/flow/config_spare.mk
METAL_ECO_CONFIG_FILES ?= flow/config.mk flow/config_compact.mk $(METAL_ECO_CONFIG)
METAL_ECO_THREADS ?= 4

# Setup slack in ps at SS that a tap must hold before it takes a new branch.
# A branch of 3 to 4 fF (about 20 um) slows its driver by 15 to 20 ps at SS,
# and no driver may be sized up.
METAL_ECO_TAP_SLACK ?= 30

# Slack in ps below which a path through a net of the change gets a spare
# buffer, and the rounds of repair and rerouting allowed
METAL_ECO_SETUP_MARGIN ?= 0
METAL_ECO_HOLD_MARGIN ?= 0
METAL_ECO_REPAIR_ROUNDS ?= 3

# LAYOUT
# The edited database is the fill stage of a flow folder of the ECO's own,
# from which the flow's final report writes the DEF, netlist and SPEF, and
# its merge the GDS.
METAL_ECO_WORK = $(METAL_ECO_BUILD)/orfs
METAL_ECO_RESULTS = $(METAL_ECO_WORK)/results/asap7/cie/base
METAL_ECO_LOGS = $(METAL_ECO_WORK)/logs/asap7/cie/base
METAL_ECO_FLOW_REPORTS = $(METAL_ECO_WORK)/reports/asap7/cie/base
METAL_ECO_REPORTS = $(METAL_ECO_BUILD)/reports
METAL_ECO_FINAL = $(METAL_ECO_BUILD)/final
METAL_ECO_ORFS = $(MAKE) --no-print-directory -f $(PD_FLOW_HOME)/Makefile DESIGN_CONFIG=$(METAL_ECO_CONFIG) \
  WORK_HOME=$(abspath $(METAL_ECO_WORK)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(METAL_ECO_THREADS) \
  CIE_NETLIST=$(abspath $(METAL_ECO_START_DIR)/6_final.v) CIE_SDC=$(abspath $(FUNC_SDC)) \
  CIE_METAL_ECO_REPORTS=$(abspath $(METAL_ECO_REPORTS))
METAL_ECO_INPUTS = $(METAL_ECO_START_DIR)/6_final.odb $(METAL_ECO_START_DIR)/6_final.sdc \
  $(METAL_ECO_START_DIR)/6_final.spef $(METAL_ECO_PLAN) $(METAL_ECO_CHANGE) $(FUNC_SDC) \
  flow/metal_eco.tcl flow/layer_rc.tcl flow/report_stage.tcl $(METAL_ECO_CONFIG_FILES)

define metal_eco_layout_commands
rm -rf $(METAL_ECO_WORK) $(METAL_ECO_FINAL) $(METAL_ECO_REPORTS) && mkdir -p $(METAL_ECO_FINAL) $(METAL_ECO_REPORTS) \
&& $(METAL_ECO_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco \
  CIE_START_DB=$(abspath $(METAL_ECO_START_DIR)/6_final.odb) CIE_START_SDC=$(abspath $(METAL_ECO_START_DIR)/6_final.sdc) \
  CIE_START_SPEF=$(abspath $(METAL_ECO_START_DIR)/6_final.spef) CIE_METAL_ECO_PLAN=$(abspath $(METAL_ECO_PLAN)) \
  CIE_METAL_ECO_CHANGE=$(abspath $(METAL_ECO_CHANGE)) CIE_METAL_ECO_TAP_SLACK=$(METAL_ECO_TAP_SLACK) \
  CIE_METAL_ECO_SETUP_MARGIN=$(METAL_ECO_SETUP_MARGIN) CIE_METAL_ECO_HOLD_MARGIN=$(METAL_ECO_HOLD_MARGIN) \
  CIE_METAL_ECO_REPAIR_ROUNDS=$(METAL_ECO_REPAIR_ROUNDS) \
&& { [ -f $(METAL_ECO_RESULTS)/6_1_fill.odb ] \
  || { echo "metal_eco_layout: FAIL, no edited database; see $(METAL_ECO_LOGS)/metal_eco.log"; exit 1; }; } \
&& $(METAL_ECO_ORFS) do-6_report \
&& $(METAL_ECO_ORFS) run RUN_SCRIPT=$(PD_ROOT)/flow/report_stage.tcl RUN_LOG_NAME_STEM=6_final_report \
  CIE_STAGE=6_final CIE_PARASITICS=extracted \
&& $(METAL_ECO_ORFS) do-gds \
&& cp $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_FINAL)/$(TOP).def \
&& cp $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_FINAL)/$(TOP).v \
&& cp $(METAL_ECO_RESULTS)/6_final.spef $(METAL_ECO_FINAL)/$(TOP).spef \
&& cp $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_FINAL)/$(TOP).gds
endef

.PHONY: metal_eco_layout metal_eco_report metal_eco_views
metal_eco_layout: STAMP_DIR = $(METAL_ECO_STAMPS)
metal_eco_layout:
	$(call run_if_changed,layout,$(METAL_ECO_INPUTS),$(metal_eco_layout_commands),$(METAL_ECO_FINAL)/$(TOP).gds,$(PNR_VERSION))
	@sed -n '1,8p' $(METAL_ECO_REPORTS)/metal_eco_layout.rpt
	@cat $(METAL_ECO_FLOW_REPORTS)/6_final_corners.rpt

# REPORT
# Spares and their distances, taps, wire by layer, slack of every changed
# net at SS and FF on the start and the final database, and what the change
# left that metal alone cannot mend
METAL_ECO_REPORT_INPUTS = $(METAL_ECO_RESULTS)/6_final.odb $(METAL_ECO_RESULTS)/6_final.spef \
  $(addprefix $(METAL_ECO_REPORTS)/,metal_eco_layout.rpt metal_eco_nets.csv metal_eco_spares.csv metal_eco_wires.csv) \
  flow/metal_eco_report.tcl $(FUNC_SDC)

metal_eco_report: STAMP_DIR = $(METAL_ECO_STAMPS)
metal_eco_report: metal_eco_layout
	$(call run_if_changed,report,$(METAL_ECO_REPORT_INPUTS),$(METAL_ECO_ORFS) run \
	  RUN_SCRIPT=$(PD_ROOT)/flow/metal_eco_report.tcl RUN_LOG_NAME_STEM=metal_eco_report > /dev/null \
	  || { tail -5 $(METAL_ECO_LOGS)/metal_eco_report.log; exit 1; },$(METAL_ECO_REPORTS)/metal_eco.rpt,$(PNR_VERSION))
	@cat $(METAL_ECO_REPORTS)/metal_eco.rpt

# VIEWS
# flow/views.mk's recipes on the ECO's final database, as for release 3.0.
# A metal-only change keeps the abstract: its outline and pins, positions
# included, must equal release 3.0's committed LEF, as release 3.1's do.
METAL_ECO_VIEWS = $(METAL_ECO_BUILD)/views
METAL_ECO_VIEW_VARS = VIEWS_RESULTS=$(METAL_ECO_RESULTS) VIEWS_DIR=$(METAL_ECO_VIEWS) \
  INTEGRATION_LAYOUT=$(METAL_ECO_FINAL) INTEGRATION_DIR=$(METAL_ECO_BUILD)/integration
METAL_ECO_VIEWS_INPUTS = $(METAL_ECO_RESULTS)/6_final.odb $(METAL_ECO_RESULTS)/6_final.spef \
  $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_FINAL)/$(TOP).v $(VIEWS_SDC) $(VIEWS_SHIFT_SDC) \
  flow/views.mk flow/views.tcl flow/abstract.tcl scripts/check_views_lef.tcl \
  $(wildcard constraints/integration/*.sdc.in) constraints/integration/integration.mk \
  scripts/integration_arrivals.tcl scripts/write_integration_sdc.py

metal_eco_views: STAMP_DIR = $(METAL_ECO_STAMPS)
metal_eco_views: metal_eco_layout
	$(call run_if_changed,views,$(METAL_ECO_VIEWS_INPUTS),$(MAKE) --no-print-directory views $(METAL_ECO_VIEW_VARS), \
	  $(METAL_ECO_VIEWS)/$(TOP).lef,$(PNR_VERSION))
	@$(metal_eco_compare_lef)

METAL_ECO_RELEASE_LEF ?= views/cie_compact/$(TOP).lef
METAL_ECO_LEF ?= $(METAL_ECO_VIEWS)/$(TOP).lef
metal_eco_compare_lef = python3 scripts/compare_lef.py --reference $(METAL_ECO_RELEASE_LEF) --candidate $(METAL_ECO_LEF)

.PHONY: check_metal_eco_abstract
check_metal_eco_abstract:
	@$(metal_eco_compare_lef)

# GDS AGAINST THE START
# The layers that the ECO's GDS changed against release 3.1's: cell
# placements and every layer below M1 must be equal. Seen to fail on
# release 3.0's GDS against release 3.1's (the spare cells).
METAL_ECO_GDS_BEFORE ?= build/cie_spare/final/$(TOP).gds
METAL_ECO_GDS_AFTER ?= $(METAL_ECO_FINAL)/$(TOP).gds
.PHONY: metal_eco_gds_compare
metal_eco_gds_compare:
	@mkdir -p $(METAL_ECO_REPORTS)
	python3 scripts/compare_gds_layers.py --before $(METAL_ECO_GDS_BEFORE) --after $(METAL_ECO_GDS_AFTER) \
	  | tee $(METAL_ECO_REPORTS)/gds_layers.rpt; exit $${PIPESTATUS[0]}

# EQUIVALENCE
# The ECO's final netlist, spares included, against the dry run's RTL
.PHONY: equivalence_metal_eco_final
equivalence_metal_eco_final: dry_src
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(METAL_ECO_FINAL)/$(TOP).v EQ_NAME=metal_eco_final EQ_HINTS= \
	  EQ_DIR=$(METAL_ECO_BUILD)/equivalence STAMP_DIR=$(METAL_ECO_STAMPS) \
	  'RTL_FILES=$(call dry_field,files)' 'RTL_INCLUDES=$(call dry_field,inc)'

# SIGN-OFF OF THE DRY RUN
# The dry run's synthesis, the ECO on release 3.1's layout with its report,
# views and GDS comparison, sign-off and the proof of the final netlist
METAL_ECO_SIGNOFF_CONFIG := signoff/cie_metal_eco.toml
METAL_ECO_SIGNOFF_OUT := build/signoff/cie_metal_eco

.PHONY: signoff_metal_eco_run
signoff_metal_eco_run:
	status=0; \
	$(MAKE) --no-print-directory dry_synth || status=1; \
	$(MAKE) --no-print-directory metal_eco_report || status=1; \
	$(MAKE) --no-print-directory metal_eco_views || status=1; \
	$(MAKE) --no-print-directory metal_eco_gds_compare || status=1; \
	$(SIGNOFF_RUN) $(METAL_ECO_SIGNOFF_CONFIG) --out $(METAL_ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory equivalence_metal_eco_final || status=1; \
	exit $$status
