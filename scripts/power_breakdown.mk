# POWER BREAKDOWN
# A sign-off run's power at TT by kind, unit and macro. openroad recomputes
# every instance with the run's own libraries, layout, SPEF and activity,
# then again with the data pins of registers and macros held still, which
# leaves their clock pin part. make power_breakdown POWER_RUN=FOLDER
# POWER_NAME=NAME reads another run.
POWER_RUN ?= build/signoff/cie_spare
POWER_NAME ?= $(notdir $(abspath $(POWER_RUN)))
POWER_BREAKDOWN_DIR = build/power_breakdown/$(POWER_NAME)
POWER_BREAKDOWN_LIBS = $(call check_libs,TT) $(POWER_RUN)/power/macro0.lib $(POWER_RUN)/power/macro1.lib
POWER_BREAKDOWN_FIXED := fakeram_256x128=3.0 fakeram7_256x32=1.0
POWER_BREAKDOWN_OPENROAD := openroad
POWER_BREAKDOWN_THREADS := 4
POWER_BREAKDOWN_TIMEOUT := 1200

power_breakdown_script = python3 scripts/power_breakdown.py --run $(1) --measured $(POWER_BREAKDOWN_DIR) --out $(2) \
  --name $(3) $(addprefix --fixed ,$(POWER_BREAKDOWN_FIXED))

.PHONY: power_breakdown power_breakdown_measure power_breakdown_faults

power_breakdown_measure:
	$(need_flow_home)
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@rm -f $(addprefix $(POWER_BREAKDOWN_DIR)/,measured.tsv clock_part.tsv pins.tsv neighbours.tsv)
	@start=$$(date +%s); \
	POWER_RUN=$(POWER_RUN) POWER_LIBS='$(POWER_BREAKDOWN_LIBS)' POWER_OUT=$(POWER_BREAKDOWN_DIR) \
	  timeout $(POWER_BREAKDOWN_TIMEOUT) $(POWER_BREAKDOWN_OPENROAD) -no_splash -no_init \
	  -threads $(POWER_BREAKDOWN_THREADS) -exit scripts/power_breakdown.tcl > $(POWER_BREAKDOWN_DIR)/openroad.log 2>&1; \
	status=$$?; \
	grep -E '^(power_breakdown|Error|\[ERROR)' $(POWER_BREAKDOWN_DIR)/openroad.log | head -10; \
	[ $$status != 124 ] || echo "power_breakdown: FAIL, openroad ran out of time"; \
	[ $$status = 0 ] || { echo "power_breakdown: FAIL, openroad stopped with exit $$status"; exit 1; }; \
	echo "power_breakdown: openroad took $$(( $$(date +%s) - start )) s"

power_breakdown: power_breakdown_measure
	@$(call power_breakdown_script,$(POWER_RUN),$(POWER_BREAKDOWN_DIR),$(POWER_NAME))

# DAMAGED RUNS
# Each copy of the run must stop the script with its own message: the
# instance table cut inside a line, no report.json, and a fixed figure
# that no longer closes the sum. The measurement of the run is reused.
POWER_BREAKDOWN_FAULTS = build/power_breakdown/faults/$(POWER_NAME)

# power_fault CASE,ARGUMENTS,MESSAGE
define power_fault
output=$$($(call power_breakdown_script,$(POWER_BREAKDOWN_FAULTS)/$(1),$(POWER_BREAKDOWN_FAULTS)/$(1)/out,$(1)) \
  $(2) 2>&1); status=$$?; echo "$$output" | tail -1; \
if [ $$status = 1 ] && echo "$$output" | grep -q '^power_breakdown: FAIL, .*$(3)'; then \
  echo "power_breakdown_faults $(1): PASS"; \
else echo "power_breakdown_faults $(1): FAIL, exit $$status without the expected message"; failed=1; fi;
endef

power_breakdown_faults:
	@[ -f $(POWER_BREAKDOWN_DIR)/neighbours.tsv ] || $(MAKE) --no-print-directory power_breakdown_measure
	@rm -rf $(POWER_BREAKDOWN_FAULTS)
	@for case in cut no_report fixed; do mkdir -p $(POWER_BREAKDOWN_FAULTS)/$$case/power; done
	@head -n 50000 $(POWER_RUN)/power/instances.tsv > $(POWER_BREAKDOWN_FAULTS)/cut/power/instances.tsv
	@sed -n 50001p $(POWER_RUN)/power/instances.tsv | cut -f 1-3 | tr -d '\n' \
	  >> $(POWER_BREAKDOWN_FAULTS)/cut/power/instances.tsv
	@for case in cut fixed; do cp $(POWER_RUN)/report.json $(POWER_BREAKDOWN_FAULTS)/$$case; done
	@for case in no_report fixed; do cp $(POWER_RUN)/power/instances.tsv $(POWER_BREAKDOWN_FAULTS)/$$case/power; done
	@failed=0; \
	$(call power_fault,cut,,line 50001 does not parse) \
	$(call power_fault,no_report,,report.json is missing) \
	$(call power_fault,fixed,--fixed fakeram_256x128=2.0,differs from power_mw less the fixed figures) \
	exit $$failed
