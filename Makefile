.DEFAULT_GOAL := synth
SHELL := /bin/bash

# DESIGN
DESIGN_JSON := design.json
design_field = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(v) if isinstance(v, list) else v or "")' 2>/dev/null)
bench_data = $(shell python3 -c 'import json, pathlib; d = (json.load(open("$(DESIGN_JSON)")).get("bench") or {}).get("data") or []; print(" ".join(str(f) for p in map(pathlib.Path, d) for f in ([p] if p.is_file() else sorted(p.rglob("*"))) if f.is_file()))' 2>/dev/null)

TOP := $(or $(call design_field,["top"]),cie)
RTL_FILES ?= $(call design_field,["files"])
RTL_INCLUDES ?= $(call design_field,["inc"])
BENCH_FILES ?= $(call design_field,["bench"]["files"]) $(bench_data)
FUNC_SDC := constraints/cie_func.sdc
SHIFT_SDC := constraints/cie_shift.sdc
SIGNOFF := signoff
SIGNOFF_VERSION = $(shell $(SIGNOFF) --version 2>/dev/null)
SIGNOFF_CONFIG := signoff/cie.toml
SIGNOFF_LIMITS := signoff/cie.limits.toml

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include constraints/integration/integration.mk
-include protocol/model.mk
-include scripts/checks.mk
-include flow/handoff.mk
-include tb/array/array.mk
-include tb/skew.mk
-include eco/eco.mk
-include eco/reset_handshake/bench.mk
-include flow/eco.mk
-include flow/speed_1250.mk
-include flow/compact.mk
-include scripts/signoff_paths.mk
-include flow/spare.mk
-include flow/metal_eco.mk
-include eco/metal_dry_run/dry_run.mk
-include flow/power.mk
-include flow/grades.mk
-include scripts/power_breakdown.mk
-include scripts/idle_power.mk

# CONTENT STAMPS
# A stage runs again only when the sha256 of its inputs, its command line and its
# tools' versions differs from the one stored after its last success, or when an
# output is gone. File dates play no part.
STAMP_DIR := build/cie/stamps
comma := ,
squote = '$(subst ','\'',$(1))'

# run_if_changed NAME,INPUTS,COMMAND,OUTPUTS,SIGNATURE
define run_if_changed
@mkdir -p $(STAMP_DIR); \
for input in $(2); do \
  [ -f "$$input" ] || { echo "$(1): input $$input is missing"; exit 1; }; \
done; \
hash=$$({ printf '%s\n' $(call squote,$(3)) $(call squote,$(5)); sha256sum $(2); } | sha256sum | cut -d' ' -f1); \
outputs_present=1; \
for output in $(4); do [ -e "$$output" ] || outputs_present=0; done; \
if [ $$outputs_present = 1 ] && [ "$$(cat $(STAMP_DIR)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
  echo "$(1): inputs unchanged since the last run, skipped"; \
else \
  rm -f $(STAMP_DIR)/$(1).sha256; \
  $(3) && echo "$$hash" > $(STAMP_DIR)/$(1).sha256; \
fi
endef

need_rtl = @[ -n "$(strip $(RTL_FILES))" ] || { echo "no RTL: $(DESIGN_JSON) lists no files"; exit 1; }

# SYNTHESIS
SYNTH_DIR := build/cie/synth
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(synth_scripts) $(STD_LIBS) $(MACRO_LIBS)

.PHONY: synth lanes equivalence bench early ci signoff project_checks
synth:
	$(need_rtl)
	$(call run_if_changed,synth,$(SYNTH_INPUTS),rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && $(call synth_command,$(SYNTH_DIR),),$(SYNTH_DIR)/$(TOP).v,$(synth_signature))
	@cat $(SYNTH_DIR)/cells.rpt

# Cell counts for the lane count decision
LANE_COUNTS := 3 4 5 6

lanes:
	@for lanes in $(LANE_COUNTS); do $(MAKE) --no-print-directory lanes-$$lanes || exit 1; done
	@for lanes in $(LANE_COUNTS); do \
	  printf 'LANES=%s  %s cells  %s flops  slack by fan-out wires %.0f ps  layout estimate: %s\n' $$lanes \
	    $$(awk '$$1 == "cells" || $$1 == "flops" || $$1 == "worst_slack_ps" { print $$2 }' build/cie/synth_lanes$$lanes/cells.rpt) \
	    "$$(grep -o -E '(met with|missed by) [0-9]+ ps[a-z ]*' build/cie/synth_lanes$$lanes/synth.log)"; \
	done

lanes-%:
	$(need_rtl)
	$(call run_if_changed,lanes$*,$(SYNTH_INPUTS),rm -rf build/cie/synth_lanes$* && mkdir -p build/cie/synth_lanes$* && $(call synth_command,build/cie/synth_lanes$*,LANES=$*),build/cie/synth_lanes$*/$(TOP).v,$(synth_signature))
	@cat build/cie/synth_lanes$*/cells.rpt

# EQUIVALENCE
# EQ_NETLIST names the netlist to prove against the RTL, by default the synthesized one.
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_NAME ?= $(notdir $(patsubst %/,%,$(dir $(EQ_NETLIST))))
EQ_DIR := build/cie/equivalence/$(EQ_NAME)
EQ_INPUTS = $(EQ_NETLIST) $(RTL_FILES) $(equivalence_scripts) $(STD_LIBS) $(MACRO_LIBS)

equivalence: $(if $(filter $(SYNTH_DIR)/%,$(EQ_NETLIST)),synth)
	$(need_rtl)
	$(call run_if_changed,equivalence-$(EQ_NAME),$(EQ_INPUTS),$(call equivalence_command,$(EQ_DIR),$(EQ_NETLIST),$(EQ_HINTS)),$(EQ_DIR)/verdict.txt,$(equivalence_signature))

# SIGN-OFF
BENCH_OUT := build/signoff_bench
BENCH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS)

bench:
	$(call run_if_changed,bench,$(BENCH_INPUTS),$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(BENCH_OUT),$(BENCH_OUT)/report.json,$(SIGNOFF_VERSION))

# EARLY_DEF names a placed layout, by default the flow's global placement.
EARLY_DEF ?= $(PLACE_GLOBAL_DEF)
EARLY_OUT := build/signoff_early
EARLY_INPUTS = $(EARLY_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS) $(DESIGN_JSON)

early:
	@[ -n "$(EARLY_DEF)" ] || { echo "early: give EARLY_DEF, or include a flow that sets PLACE_GLOBAL_DEF"; exit 1; }
	$(call run_if_changed,early,$(EARLY_INPUTS),$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(EARLY_OUT),$(EARLY_OUT)/report.json,$(SIGNOFF_VERSION))

# CONTINUOUS INTEGRATION
# The flow include gives the global placement target and its netlist and DEF.
PLACE_GLOBAL_TARGET ?= place_global

ci:
	@[ -f flow/flow.mk ] || { echo "ci: flow/flow.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory bench_array
	$(MAKE) --no-print-directory eco_src
	$(MAKE) --no-print-directory eco_bench
	$(MAKE) --no-print-directory eco_bench_array
	$(MAKE) --no-print-directory check_skew_summary_cases
	$(MAKE) --no-print-directory bench_1250
	$(MAKE) --no-print-directory check_mixed_row
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(PLACE_GLOBAL_TARGET)
	@[ -n "$(PLACE_GLOBAL_NETLIST)" ] && [ -n "$(PLACE_GLOBAL_DEF)" ] || { echo "ci: the flow sets no PLACE_GLOBAL_NETLIST or PLACE_GLOBAL_DEF"; exit 1; }
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACE_GLOBAL_NETLIST)
	$(MAKE) --no-print-directory early EARLY_DEF=$(PLACE_GLOBAL_DEF)
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory check_pin_order PIN_DEF=$(PLACE_GLOBAL_DEF)
	$(MAKE) --no-print-directory check_scan SCAN_NETLIST=$(PLACE_GLOBAL_NETLIST)
	$(MAKE) --no-print-directory check_vt
	$(MAKE) --no-print-directory check_reset_x
	$(MAKE) --no-print-directory place_global_1250
	$(MAKE) --no-print-directory equivalence_1250
	$(MAKE) --no-print-directory early_1250
	$(MAKE) --no-print-directory check_pin_order PIN_DEF=$(GRADE_RESULTS)/3_3_place_gp.def
	$(MAKE) --no-print-directory place_1250
	$(MAKE) --no-print-directory check_floorplan PD_CHECK_DEF=$(GRADE_RESULTS)/3_place.def $(GRADE_PD)
	$(MAKE) --no-print-directory check_scan SCAN_NETLIST=$(GRADE_RESULTS)/3_3_place_gp.v
	$(MAKE) --no-print-directory ci_compact
	$(MAKE) --no-print-directory ci_spare
	$(MAKE) --no-print-directory ci_power
	$(MAKE) --no-print-directory ci_grades

# WHOLE SIGN-OFF
# Rebuilds every release from the checkout and signs it off. The synthesis
# runs and RTL copies that several releases share come first. Two chains
# then run side by side, each with its log in build/signoff_logs, planned
# from the step times of a whole run that had the machine alone (160
# minutes; minutes below, with the other chain running) and of releases
# 3.2's and 3.3's own runs:
#   A  release 1.0 to GDS, views and sign-off (27), the handshake ECO on
#      that layout and its sign-off (release 1.1, 38), release 3.2's
#      layout (3), release 3.5's layout and views (6), release 3.2's
#      sign-off (40), release 3.5's sign-off at 1,250 MHz (36), then the
#      project's checks on release 1.1 (28), on release 3.0 (25), on
#      release 3.1 (25) and on release 3.5 (21)
#   B  release 2.0's layout, views and sign-off (40), release 3.0's (35),
#      release 3.1's (35), the metal-only ECO dry run on release 3.1's
#      layout and its sign-off (38), the project's checks on release 2.0
#      (28), whose mixed row reads release 1.1's views, and on release
#      3.2 (25), then release 3.5's sign-off at 1,125 MHz (36)
# About 250 minutes for A and 240 for B from these figures; the whole run
# with release 3.2 took 150 minutes against the 200 planned, so about 190
# minutes are expected. A step that reads another chain's layout waits for
# that chain's marker file. The handshake model's larger
# runs come last. Each sign-off run takes SIGNOFF_JOBS cores: with three
# runs at once and all cores each, their timing steps together filled the
# machine's 47 GB and were stopped. The views come before each sign-off
# run, since it compares the committed release views with them. Outside
# CI. The run time is printed at the end.
SIGNOFF_OUT := build/signoff/cie
ECO_SIGNOFF_CONFIG := signoff/cie_eco.toml
ECO_SIGNOFF_OUT := build/signoff/cie_eco
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_JOBS ?= 7
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_JOBS)
SIGNOFF_WAIT_MIN ?= 240

# signoff_wait NAME: waits for the other chain's marker, at most SIGNOFF_WAIT_MIN
signoff_wait = for minute in $$(seq 1 $(SIGNOFF_WAIT_MIN)); do [ -f $(SIGNOFF_LOGS)/$(1).done ] && break; sleep 60; done; \
  [ -f $(SIGNOFF_LOGS)/$(1).done ] || { echo "signoff: $(1) was not ready after $(SIGNOFF_WAIT_MIN) min"; exit 1; }
signoff_mark = date +%s > $(SIGNOFF_LOGS)/$(1).done

signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.done && date +%s > build/signoff_start.txt
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory eco_synth
	$(MAKE) --no-print-directory synth_1250
	$(MAKE) --no-print-directory eco_src
	$(MAKE) --no-print-directory eco_base
	$(MAKE) --no-print-directory dry_src
	$(MAKE) --no-print-directory power_synth
	$(MAKE) --no-print-directory grades_synth
	status=0; \
	$(MAKE) --no-print-directory signoff_chain_a > $(SIGNOFF_LOGS)/chain_a.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff_chain_b > $(SIGNOFF_LOGS)/chain_b.log 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	for log in $(SIGNOFF_LOGS)/chain_a.log $(SIGNOFF_LOGS)/chain_b.log; do \
	  echo "$$log:"; grep -E '^SIGNOFF |^signoff: |^make.*Error' $$log; \
	done; \
	$(MAKE) --no-print-directory model-resets || status=1; \
	echo "signoff: $$(( ($$(date +%s) - $$(cat build/signoff_start.txt)) / 60 )) min, exit $$status"; \
	exit $$status

# Releases 1.0, 1.1, 3.2 and 3.5 at 1,250 MHz, then the project's checks on
# 1.1, 3.0, 3.1 and 3.5
.PHONY: signoff_chain_a signoff_chain_b
signoff_chain_a:
	$(MAKE) --no-print-directory gds
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco_release || status=1; \
	$(call signoff_mark,release_1_1); \
	$(SIGNOFF_RUN) $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory gds_power || status=1; \
	$(call signoff_mark,release_3_2); \
	$(MAKE) --no-print-directory signoff_grades_release || status=1; \
	$(call signoff_mark,release_3_5); \
	$(MAKE) --no-print-directory signoff_power_run || status=1; \
	$(MAKE) --no-print-directory signoff_grades_1250_run || status=1; \
	$(MAKE) --no-print-directory project_checks_eco || status=1; \
	$(call signoff_wait,release_3_0); \
	$(MAKE) --no-print-directory project_checks_compact || status=1; \
	$(call signoff_wait,release_3_1); \
	$(MAKE) --no-print-directory project_checks_spare || status=1; \
	$(MAKE) --no-print-directory project_checks_grades || status=1; \
	exit $$status

# Releases 2.0, 3.0 and 3.1, the dry run, the project's checks on 2.0 and
# 3.2, then release 3.5 at 1,125 MHz
signoff_chain_b:
	status=0; \
	$(MAKE) --no-print-directory signoff_1250_run || status=1; \
	$(MAKE) --no-print-directory signoff_compact_run || status=1; \
	$(call signoff_mark,release_3_0); \
	$(MAKE) --no-print-directory signoff_spare_run || status=1; \
	$(call signoff_mark,release_3_1); \
	$(MAKE) --no-print-directory signoff_metal_eco_run || status=1; \
	$(call signoff_wait,release_1_1); \
	$(MAKE) --no-print-directory project_checks_1250 || status=1; \
	$(call signoff_wait,release_3_2); \
	$(MAKE) --no-print-directory project_checks_power || status=1; \
	$(call signoff_wait,release_3_5); \
	$(MAKE) --no-print-directory signoff_grades_1125_run || status=1; \
	exit $$status

# The ECO's layout, its views and integration SDCs, and its frozen table
eco_release:
	$(MAKE) --no-print-directory eco_views
	$(MAKE) --no-print-directory eco_frozen

# The project's own checks on a final layout: the synchronizer skew runs,
# scan shift through every chain, the four-state reset run, the Vt mix, the
# clock tree, the floorplan rules, the pin order, the hand-off views with
# both model checks and the shift views, and the integration SDCs.
# project_checks takes release 1.0's layout, project_checks_eco the ECO's,
# whose final netlist it also proves equal to the patched RTL.
PROJECT_FINAL ?= build/cie/final
PROJECT_RESULTS ?= $(PD_RESULTS)
PROJECT_VIEWS ?= build/views
PROJECT_SDC ?= constraints/integration/release_1.0
PROJECT_SKEW ?= bench_skew
PROJECT_RESET ?= check_reset_x
PROJECT_PICTURE ?= picture_floorplan

project_checks:
	status=0; \
	for target in $(PROJECT_SKEW); do $(MAKE) --no-print-directory $$target || status=1; done; \
	$(MAKE) --no-print-directory check_scan SCAN_NETLIST=$(PROJECT_FINAL)/cie.v || status=1; \
	$(MAKE) --no-print-directory $(PROJECT_RESET) || status=1; \
	$(MAKE) --no-print-directory check_vt VT_DEF=$(PROJECT_FINAL)/cie.def || status=1; \
	$(MAKE) --no-print-directory check_clock_tree CLOCK_DEF=$(PROJECT_FINAL)/cie.def CLOCK_SPEF=$(PROJECT_FINAL)/cie.spef || status=1; \
	$(MAKE) --no-print-directory check_floorplan PD_CHECK_DEF=$(PROJECT_FINAL)/cie.def || status=1; \
	$(MAKE) --no-print-directory check_pin_order PIN_DEF=$(PROJECT_FINAL)/cie.def || status=1; \
	$(MAKE) --no-print-directory check_model_timing VIEWS_RESULTS=$(PROJECT_RESULTS) VIEWS_DIR=$(PROJECT_VIEWS) || status=1; \
	$(MAKE) --no-print-directory check_shift_views VIEWS_RESULTS=$(PROJECT_RESULTS) VIEWS_DIR=$(PROJECT_VIEWS) || status=1; \
	$(MAKE) --no-print-directory check_abutted_pair VIEWS_DIR=$(PROJECT_VIEWS) || status=1; \
	$(MAKE) --no-print-directory check_abutted_pair_shift VIEWS_DIR=$(PROJECT_VIEWS) || status=1; \
	$(MAKE) --no-print-directory check_integration_sdc INTEGRATION_LAYOUT=$(PROJECT_FINAL) INTEGRATION_SDC_DIR=$(PROJECT_SDC) || status=1; \
	$(MAKE) --no-print-directory $(PROJECT_PICTURE) || status=1; \
	exit $$status

project_checks_eco:
	status=0; \
	$(MAKE) --no-print-directory equivalence_eco_final || status=1; \
	$(MAKE) --no-print-directory project_checks PROJECT_FINAL=$(ECO_FINAL) PROJECT_RESULTS=$(ECO_RESULTS) \
	  PROJECT_VIEWS=$(ECO_VIEWS) PROJECT_SDC=$(ECO_BUILD)/integration/sdc \
	  PROJECT_SKEW="eco_src eco_bench_skew eco_base eco_bench_skew_base eco_bench_array" \
	  ECO_SKEW_DIR=$(ECO_BUILD)/skew ECO_ARRAY_DIR=$(ECO_BUILD)/array CHECK_DIR=$(ECO_BUILD)/checks \
	  PROJECT_RESET=check_reset_x_eco PROJECT_PICTURE=picture_floorplan_eco || status=1; \
	exit $$status
