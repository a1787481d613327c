# COMPACT FOOTPRINT (RELEASE 3.0)
# Release 1.1's patched RTL, synthesized at 888.88 ps by make eco_synth,
# laid out in the compact outline with flow/config_compact.mk.
COMPACT_BUILD := build/cie_compact
COMPACT_STAMPS = $(COMPACT_BUILD)/stamps
COMPACT_CONFIG = $(PD_ROOT)/flow/config_compact.mk
COMPACT_PIN_ORDER := flow/compact/pin_order.csv

# PIN POSITIONS
# Release 1.1's pin order file gives every pin's edge, layer and place in
# the order along its edge; flow/compact_pins.py moves each group to the
# new outline. The committed file must equal the one written here.
COMPACT_OUTLINE = $(shell awk '/^export CIE_DIE_SIZE/ {print "--die", $$4, $$5} /^export CIE_NOTCH_SIZE/ {print "--notch", $$4, $$5}' flow/config_compact.mk)
COMPACT_PINS_BUILT = $(COMPACT_BUILD)/pins/pin_order.csv

.PHONY: pins_compact
pins_compact:
	@mkdir -p $(dir $(COMPACT_PINS_BUILT))
	python3 flow/compact_pins.py --order flow/pin_order.csv $(COMPACT_OUTLINE) --margin 1.08 --pitch 0.48 \
	  --out $(COMPACT_PINS_BUILT)
	@cmp -s $(COMPACT_PINS_BUILT) $(COMPACT_PIN_ORDER) \
	  || { echo "$@: $(COMPACT_PIN_ORDER) differs from $(COMPACT_PINS_BUILT); copy it after reading the difference"; exit 1; }
	@echo "$@: $(COMPACT_PIN_ORDER) equals the generated file"

# LAYOUT
# flow/flow.mk's stages on release 1.1's netlist with the compact settings
COMPACT_WORK ?= $(COMPACT_BUILD)/orfs
COMPACT_RESULTS = $(COMPACT_WORK)/results/asap7/cie/base
COMPACT_REPORTS = $(COMPACT_WORK)/reports/asap7/cie/base
COMPACT_FINAL = $(COMPACT_BUILD)/final
COMPACT_PD = PD_WORK=$(COMPACT_WORK) PD_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v \
  PD_NETLIST=$(ECO_REDUCED_DIR)/$(TOP).v PD_SDC=$(FUNC_SDC) PD_FINAL=$(COMPACT_FINAL) \
  PD_CONFIG=$(COMPACT_CONFIG) 'PD_CONFIG_FILES=$(PD_ROOT)/flow/config.mk $(COMPACT_CONFIG)' \
  'PD_FLOORPLAN_FILES=$(PD_ROOT)/$(COMPACT_PIN_ORDER)' \
  PD_PICTURE=runs/cie_compact_placed.png PD_ROUTED_PICTURE=runs/cie_compact_routed.png \
  PD_FLOORPLAN_PICTURE=runs/cie_compact_floorplan.png

.PHONY: place_global_compact place_compact global_route_compact gds_compact classes_compact clock_depth_compact
place_global_compact: eco_synth
	$(MAKE) --no-print-directory place_global $(COMPACT_PD)

place_compact: eco_synth
	$(MAKE) --no-print-directory place $(COMPACT_PD)

global_route_compact: eco_synth
	$(MAKE) --no-print-directory global_route $(COMPACT_PD)

gds_compact: eco_synth
	$(MAKE) --no-print-directory gds $(COMPACT_PD)

classes_compact:
	$(MAKE) --no-print-directory report_classes $(COMPACT_PD)

clock_depth_compact:
	$(MAKE) --no-print-directory report_clock_depth $(COMPACT_PD)

# TRIAL
# The flow above with COMPACT_WORK elsewhere, to keep a trial's databases
# beside the released run's.
COMPACT_TRIAL_STAGE ?= global_route
COMPACT_TRIAL_WORK ?= $(COMPACT_BUILD)/trial
.PHONY: trial_compact
trial_compact: eco_synth
	$(MAKE) --no-print-directory $(COMPACT_TRIAL_STAGE) $(COMPACT_PD) PD_WORK=$(COMPACT_TRIAL_WORK) \
	  PD_PICTURE=$(COMPACT_TRIAL_WORK)/cie_placed.png PD_FINAL=$(COMPACT_TRIAL_WORK)/final

trial_compact_congestion:
	$(MAKE) --no-print-directory picture_congestion $(COMPACT_PD) PD_WORK=$(COMPACT_TRIAL_WORK) \
	  PD_CONGESTION_PICTURE=$(COMPACT_TRIAL_WORK)/congestion.png

# VIEWS
# flow/views.mk's recipes on the compact layout, from release 1.1's
# constraints
COMPACT_VIEWS = $(COMPACT_BUILD)/views
COMPACT_INTEGRATION = $(COMPACT_BUILD)/integration
COMPACT_VIEW_VARS = VIEWS_RESULTS=$(COMPACT_RESULTS) VIEWS_DIR=$(COMPACT_VIEWS) \
  INTEGRATION_LAYOUT=$(COMPACT_FINAL) INTEGRATION_DIR=$(COMPACT_INTEGRATION)
COMPACT_VIEWS_INPUTS = $(COMPACT_RESULTS)/6_final.odb $(COMPACT_RESULTS)/6_final.spef $(COMPACT_RESULTS)/6_final.def \
  $(VIEWS_SDC) $(VIEWS_SHIFT_SDC) flow/views.mk flow/views.tcl flow/abstract.tcl scripts/check_views_lef.tcl \
  $(COMPACT_FINAL)/$(TOP).v $(wildcard constraints/integration/*.sdc.in) constraints/integration/integration.mk \
  scripts/integration_arrivals.tcl scripts/write_integration_sdc.py

.PHONY: views_compact
views_compact: STAMP_DIR = $(COMPACT_STAMPS)
views_compact: gds_compact
	$(call run_if_changed,views,$(COMPACT_VIEWS_INPUTS),$(MAKE) --no-print-directory views $(COMPACT_VIEW_VARS), \
	  $(COMPACT_VIEWS)/$(TOP).lef,$(PNR_VERSION))
	$(MAKE) --no-print-directory check_pins_compact

# PIN PLAN
# The compact abstract keeps release 1.1's pin names, layers, edges and
# order along each edge; positions are free, and the west and east twins
# of each pass-through must sit at one offset. Seen to fail on a copy of
# the compact abstract with coord_w_data[0] and coord_w_data[1] swapped:
#   make check_pins_compact_fault
COMPACT_LEF ?= $(COMPACT_VIEWS)/$(TOP).lef

.PHONY: check_pins_compact
check_pins_compact:
	@python3 scripts/compare_lef.py --pins-only --reference views/$(TOP).lef --candidate $(COMPACT_LEF)

# PROJECT CHECKS
# The root Makefile's project checks on the compact layout. Its RTL and
# clock are release 1.1's, so the skew runs, the array bench and the
# four-state reset run are release 1.1's targets.
.PHONY: project_checks_compact picture_floorplan_compact picture_routed_compact equivalence_compact equivalence_compact_final
picture_floorplan_compact:
	$(MAKE) --no-print-directory picture_floorplan $(COMPACT_PD)

picture_routed_compact:
	$(MAKE) --no-print-directory picture_routed $(COMPACT_PD)

picture_congestion_compact:
	$(MAKE) --no-print-directory picture_congestion $(COMPACT_PD) PD_CONGESTION_PICTURE=runs/cie_compact_congestion.png \
	  'PD_CONGESTION_TITLE=cie compact (release 3.0)'

project_checks_compact:
	status=0; \
	$(MAKE) --no-print-directory pins_compact || status=1; \
	$(MAKE) --no-print-directory check_pins_compact || status=1; \
	$(MAKE) --no-print-directory equivalence_compact_final || status=1; \
	$(MAKE) --no-print-directory project_checks PROJECT_FINAL=$(COMPACT_FINAL) PROJECT_RESULTS=$(COMPACT_RESULTS) \
	  PROJECT_VIEWS=$(COMPACT_VIEWS) PROJECT_SDC=$(COMPACT_INTEGRATION)/sdc \
	  PROJECT_SKEW='eco_src eco_bench_skew eco_bench_array' \
	  ECO_SKEW_DIR=$(COMPACT_BUILD)/skew ECO_ARRAY_DIR=$(COMPACT_BUILD)/array CHECK_DIR=$(COMPACT_BUILD)/checks \
	  PROJECT_RESET=check_reset_x_eco \
	  PROJECT_PICTURE=picture_floorplan_compact PIN_ORDER=$(COMPACT_PIN_ORDER) $(COMPACT_VIEW_VARS) $(COMPACT_PD) || status=1; \
	$(MAKE) --no-print-directory clock_depth_compact || status=1; \
	exit $$status

# The placed and the final netlist against the patched RTL
equivalence_compact:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(COMPACT_RESULTS)/3_3_place_gp.v EQ_NAME=cie_compact_place_gp \
	  EQ_DIR=$(COMPACT_BUILD)/equivalence/place_gp STAMP_DIR=$(COMPACT_STAMPS) \
	  EQ_HINTS=$(ECO_SYNTH_DIR)/stages 'RTL_FILES=$(call eco_field,files)' 'RTL_INCLUDES=$(call eco_field,inc)'

equivalence_compact_final:
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(COMPACT_FINAL)/$(TOP).v EQ_NAME=cie_compact_final \
	  EQ_DIR=$(COMPACT_BUILD)/equivalence/final STAMP_DIR=$(COMPACT_STAMPS) \
	  EQ_HINTS=$(ECO_SYNTH_DIR)/stages 'RTL_FILES=$(call eco_field,files)' 'RTL_INCLUDES=$(call eco_field,inc)'

# HAND-OFF
# The compact part's files in build/handoff_compact; its pin order must
# equal the compact pin file byte for byte.
COMPACT_SIGNOFF_CONFIG := signoff/cie_compact.toml
COMPACT_SIGNOFF_OUT := build/signoff/cie_compact

.PHONY: handoff_compact
handoff_compact:
	$(MAKE) --no-print-directory check_pins_compact
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_compact HANDOFF_WORK=build/handoff_compact_work \
	  HANDOFF_FINAL=$(COMPACT_FINAL) HANDOFF_VIEWS=$(COMPACT_VIEWS) HANDOFF_SDC=constraints/cie_compact/integration \
	  HANDOFF_REPORT=$(COMPACT_SIGNOFF_OUT)/report.json \
	  HANDOFF_SIGNED='$(COMPACT_FINAL)/$(TOP).gds=$(COMPACT_FINAL)/$(TOP).gds $(COMPACT_FINAL)/$(TOP).def=$(COMPACT_FINAL)/$(TOP).def' \
	  HANDOFF_PIN_ORDER=$(COMPACT_PIN_ORDER) HANDOFF_SAME_AS='pin_order.csv=$(COMPACT_PIN_ORDER)'

# RELEASE 3.0
# The compact layout, views, integration SDCs and pin file, which sign-off
# compares with the committed ones, and sign-off, then the project's checks
# on its layout.
.PHONY: signoff_compact signoff_compact_run
signoff_compact_run:
	status=0; \
	$(MAKE) --no-print-directory views_compact || status=1; \
	$(MAKE) --no-print-directory pins_compact || status=1; \
	$(SIGNOFF_RUN) $(COMPACT_SIGNOFF_CONFIG) --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff_compact:
	status=0; \
	$(MAKE) --no-print-directory signoff_compact_run || status=1; \
	$(MAKE) --no-print-directory project_checks_compact || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The compact flow through global placement with its early sign-off, the
# pin file, the floorplan and pin order checks and the placed netlist's
# equivalence. The bench is release 1.1's (make eco_bench).
COMPACT_EARLY_OUT := build/signoff_compact_early

.PHONY: early_compact ci_compact
early_compact: STAMP_DIR = $(COMPACT_STAMPS)
early_compact:
	$(call run_if_changed,early_compact,$(COMPACT_RESULTS)/3_3_place_gp.def $(FUNC_SDC) constraints/cie_shift.sdc \
	  $(COMPACT_SIGNOFF_CONFIG) signoff/cie_compact.limits.toml $(ECO_SRC)/design.json,$(SIGNOFF) run $(COMPACT_SIGNOFF_CONFIG) \
	  --early $(COMPACT_RESULTS)/3_3_place_gp.def --out $(COMPACT_EARLY_OUT),$(COMPACT_EARLY_OUT)/report.json,$(SIGNOFF_VERSION))

ci_compact:
	$(MAKE) --no-print-directory pins_compact
	$(MAKE) --no-print-directory place_compact
	$(MAKE) --no-print-directory equivalence_compact
	$(MAKE) --no-print-directory early_compact
	$(MAKE) --no-print-directory check_floorplan_compact
	$(MAKE) --no-print-directory check_pin_order PIN_DEF=$(COMPACT_RESULTS)/3_3_place_gp.def PIN_ORDER=$(COMPACT_PIN_ORDER)
	$(MAKE) --no-print-directory check_scan SCAN_NETLIST=$(COMPACT_RESULTS)/3_3_place_gp.v

# The floorplan check with the compact settings, on the placed layout
# unless COMPACT_CHECK_DEF names another
COMPACT_CHECK_DEF ?= $(COMPACT_RESULTS)/3_place.def
.PHONY: check_floorplan_compact
check_floorplan_compact:
	$(MAKE) --no-print-directory check_floorplan $(COMPACT_PD) PD_CHECK_DEF=$(COMPACT_CHECK_DEF)

.PHONY: units_compact
units_compact:
	$(MAKE) --no-print-directory report_units $(COMPACT_PD)

# IR maps of both rails from release 3.0's sign-off run, on the final
# layout's outline and macros: the worst drop per 0.6 um tile on a scale of
# 0 to 1% of the supply in steps of 0.05% (blue to red, over 1% magenta),
# with the worst node marked; the sign-off limit is 2%.
COMPACT_IR_DIR ?= $(COMPACT_SIGNOFF_OUT)/ir
.PHONY: picture_ir_compact
picture_ir_compact:
	python3 flow/picture_ir.py --voltages $(COMPACT_IR_DIR)/VDD.voltage.csv --supply 0.7 \
	  --def $(COMPACT_FINAL)/$(TOP).def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  --tile 0.6 --scale-pct 1 --limit-pct 2 --title 'cie compact (release 3.0)' --out runs/cie_compact_ir_vdd.png
	python3 flow/picture_ir.py --voltages $(COMPACT_IR_DIR)/VSS.voltage.csv --supply 0.7 --ground \
	  --def $(COMPACT_FINAL)/$(TOP).def $(addprefix --lef ,$(PD_PICTURE_LEFS)) \
	  --tile 0.6 --scale-pct 1 --limit-pct 2 --title 'cie compact (release 3.0)' --out runs/cie_compact_ir_vss.png
