# HAND-OFF
# Everything the chip team takes, in build/handoff with a manifest of
# sizes, checksums, the commit and the run. HANDOFF_RUN names the run that
# made the layout, as the run table does. The folder is removed first and
# appears only when every step has passed.
ifndef PNR_EXE
include tools/pnr.mk
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_RUN ?=
HANDOFF_FINAL ?= build/cie/final
HANDOFF_VIEWS ?= build/views
HANDOFF_SDC ?= constraints/integration/release_1.0
HANDOFF_REPORT ?= build/signoff/cie/report.json
HANDOFF_RECORD ?= runs/signoff.csv
HANDOFF_THREADS := 4
HANDOFF_TIMEOUT := 900
HANDOFF_PYTHON := python3

# Files taken as they are, each as NAME=SOURCE
HANDOFF_PIN_ORDER ?= flow/pin_order.csv
HANDOFF_COPIES = cie.gds=$(HANDOFF_FINAL)/cie.gds cie.lef=$(HANDOFF_VIEWS)/cie.lef \
  $(foreach corner,ss tt ff,cie_$(corner).lib=$(HANDOFF_VIEWS)/cie_$(corner).lib) \
  $(foreach corner,ss ff,cie_shift_$(corner).lib=$(HANDOFF_VIEWS)/cie_shift_$(corner).lib) \
  cie.v=$(HANDOFF_FINAL)/cie.v cie.spef=$(HANDOFF_FINAL)/cie.spef \
  $(foreach mode,func shift,cie_$(mode).sdc=$(HANDOFF_SDC)/cie_$(mode).sdc) \
  pin_order.csv=$(HANDOFF_PIN_ORDER) signoff_report.json=$(HANDOFF_REPORT) signoff.csv=$(HANDOFF_RECORD)

# The flow's final netlist leaves out taps, fillers and decaps. The one
# with them is written from the routed DEF.
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef $(HANDOFF_PLATFORM)/lef/fakeram7_256x32.lef

HANDOFF_INPUTS = $(foreach copy,$(HANDOFF_COPIES),$(word 2,$(subst =, ,$(copy)))) \
  $(HANDOFF_FINAL)/cie.def $(HANDOFF_LEFS)

# The GDS and DEF must be those the sign-off read, named as its report
# names them. A file left out of this list is marked as not compared in
# the manifest.
HANDOFF_SIGNED ?= build/cie/final/cie.gds=$(HANDOFF_FINAL)/cie.gds build/cie/final/cie.def=$(HANDOFF_FINAL)/cie.def

# Files that must equal an earlier release's byte for byte, each as
# NAME=REFERENCE. An ECO that keeps the abstract names the LEF and the pin
# order here.
HANDOFF_SAME_AS ?=

.PHONY: handoff

handoff:
	@[ -n "$(HANDOFF_RUN)" ] || { echo "handoff: give HANDOFF_RUN, the run that made the layout (for example HANDOFF_RUN='sign-off 2')"; exit 1; }
	@[ -n "$(FLOW_HOME)" ] || { echo "handoff: FLOW_HOME names no flow scripts"; exit 1; }
	@[ -n "$(PNR_EXE)" ] && [ -x "$(PNR_EXE)" ] || { echo "handoff: the router is not installed"; exit 1; }
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR).partial $(HANDOFF_WORK)

	@failed=0; for input in $(HANDOFF_INPUTS); do \
	  if [ ! -f "$$input" ]; then echo "handoff: input $$input is missing"; failed=1; \
	  elif [ ! -s "$$input" ]; then echo "handoff: input $$input is empty"; failed=1; fi; \
	done; [ $$failed = 0 ] || { echo "handoff: stopped, $(HANDOFF_DIR) was not written"; exit 1; }

	@mkdir -p $(HANDOFF_DIR).partial $(HANDOFF_WORK)
	@for copy in $(HANDOFF_COPIES); do \
	  cp -L "$${copy#*=}" "$(HANDOFF_DIR).partial/$${copy%%=*}" || exit 1; \
	done

	@env CIE_LEFS='$(HANDOFF_LEFS)' CIE_DEF=$(HANDOFF_FINAL)/cie.def CIE_VERILOG=$(HANDOFF_DIR).partial/cie_physical.v \
	  timeout $(HANDOFF_TIMEOUT) $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff_netlist.tcl \
	  > $(HANDOFF_WORK)/netlist.log 2>&1 && [ -s $(HANDOFF_DIR).partial/cie_physical.v ] \
	  || { tail -5 $(HANDOFF_WORK)/netlist.log; echo "handoff: the netlist with physical-only cells was not written"; exit 1; }
	@$(HANDOFF_PYTHON) scripts/handoff.py netlists --logical $(HANDOFF_DIR).partial/cie.v \
	  --physical $(HANDOFF_DIR).partial/cie_physical.v
	@$(HANDOFF_PYTHON) scripts/check_pin_order.py --def $(HANDOFF_FINAL)/cie.def --order $(HANDOFF_DIR).partial/pin_order.csv
	@for pair in $(HANDOFF_SAME_AS); do \
	  name=$${pair%%=*}; reference=$${pair#*=}; \
	  [ -s "$$reference" ] || { echo "handoff: reference $$reference is missing or empty"; exit 1; }; \
	  cmp -s $(HANDOFF_DIR).partial/$$name "$$reference" \
	    || { echo "handoff: $$name differs from $$reference"; exit 1; }; \
	  echo "handoff: $$name equals $$reference byte for byte"; \
	done

	@$(HANDOFF_PYTHON) scripts/handoff.py summary --report $(HANDOFF_REPORT) --out $(HANDOFF_DIR).partial/signoff.txt
	@$(HANDOFF_PYTHON) scripts/handoff.py manifest --dir $(HANDOFF_DIR).partial --run '$(HANDOFF_RUN)' \
	  --report $(HANDOFF_REPORT) --record $(HANDOFF_RECORD) $(addprefix --signed ,$(HANDOFF_SIGNED)) \
	  $(addprefix --file ,$(HANDOFF_COPIES)) --file 'cie_physical.v=written from $(HANDOFF_FINAL)/cie.def' \
	  --file 'signoff.txt=summary of $(HANDOFF_REPORT)'

	@mv $(HANDOFF_DIR).partial $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/MANIFEST.txt
