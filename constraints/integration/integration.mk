# INTEGRATION CONSTRAINTS
# The chip team's copies of the block constraints, written from templates
# with the clock arrivals of a routed layout, and their check. The check
# reads them into OpenSTA with the routed netlist, its SPEF and the SS
# libraries. Each must be read without a message, leave no endpoint
# unconstrained or register unclocked, and give the block constraints'
# slack at a set of port paths. Both steps read the SEQ copies of
# flow/views.mk, so that shift mode keeps the clocks behind the gates.
# Include after flow/views.mk, whose library lists and session runner it
# uses.
INTEGRATION_SDC_DIR ?= constraints/integration
INTEGRATION_TEMPLATE_func ?= constraints/integration/cie_func.sdc.in
INTEGRATION_TEMPLATE_shift ?= constraints/integration/cie_shift.sdc.in
INTEGRATION_BLOCK_SDC_func ?= constraints/cie_func.sdc
INTEGRATION_BLOCK_SDC_shift ?= constraints/cie_shift.sdc
INTEGRATION_MODES := func shift
# Release 3.2 closes the SRAMs' clock gates in shift: --srams-unclocked
INTEGRATION_FLAGS_func ?=
INTEGRATION_FLAGS_shift ?=
INTEGRATION_LAYOUT ?= build/cie/final
INTEGRATION_NETLIST ?= $(INTEGRATION_LAYOUT)/cie.v
INTEGRATION_SPEF ?= $(INTEGRATION_LAYOUT)/cie.spef
INTEGRATION_DIR ?= build/integration
INTEGRATION_CORNER := ss
INTEGRATION_TOLERANCE := 0.002
INTEGRATION_PORTS := coord_w_data[3] coord_e_ready coord_w_ready coord_e_data[3] img_data[5] res_ready \
  img_ready res_data[3] ring_w_data[2] ring_e_data[2] scan_in[2] scan_out[2] scan_in[15] scan_out[15] \
  rst_n ring_rst_n

# GENERATED CONSTRAINTS
# The files are written from templates beside them, with the clock
# arrivals of the layout in INTEGRATION_LAYOUT at INTEGRATION_CORNER, one
# timing session for each mode. The committed copies are those of the
# released layout, and sign-off compares them with the ones built. Another
# layout, such as an ECO's, writes to a folder of its own:
#   make integration_sdc INTEGRATION_LAYOUT=build/eco/NAME/final INTEGRATION_DIR=build/eco/NAME/integration
# and check_integration_sdc then takes INTEGRATION_SDC_DIR=build/eco/NAME/integration/sdc as well.
INTEGRATION_OUT = $(INTEGRATION_DIR)/sdc

.PHONY: integration_sdc

integration_sdc_%:
	$(call views_need_tools,$(STA) perl)
	$(call views_need_files,$(INTEGRATION_TEMPLATE_$*) $(INTEGRATION_BLOCK_SDC_$*) $(INTEGRATION_NETLIST) \
	  $(INTEGRATION_SPEF) $(call views_libs,$(INTEGRATION_CORNER)))
	@$(call views_gate_copies,$(INTEGRATION_CORNER))
	@mkdir -p $(INTEGRATION_OUT)
	@rm -f $(INTEGRATION_OUT)/arrivals_$*.txt $(INTEGRATION_OUT)/cie_$*.sdc
	@$(call views_run,$(STA) -no_splash,scripts/integration_arrivals.tcl,$(INTEGRATION_OUT)/arrivals_$*.log, \
	  CIE_LIBS='$(call views_gate_libs,$(INTEGRATION_CORNER))' CIE_NETLIST=$(INTEGRATION_NETLIST) \
	  CIE_SPEF=$(INTEGRATION_SPEF) CIE_BLOCK_SDC=$(INTEGRATION_BLOCK_SDC_$*) CIE_CORNER=$(INTEGRATION_CORNER) \
	  CIE_ARRIVALS=$(INTEGRATION_OUT)/arrivals_$*.txt)
	@$(VIEWS_PYTHON) scripts/write_integration_sdc.py --template $(INTEGRATION_TEMPLATE_$*) \
	  --arrivals $(INTEGRATION_OUT)/arrivals_$*.txt --output $(INTEGRATION_OUT)/cie_$*.sdc
	@sed -n 's/^reference /$*: /p' $(INTEGRATION_OUT)/arrivals_$*.txt

integration_sdc:
	@for mode in $(INTEGRATION_MODES); do \
	  $(MAKE) --no-print-directory integration_sdc_$$mode || exit 1; \
	done

# CHECK
.PHONY: check_integration_sdc

check_integration_sdc_%:
	$(call views_need_tools,$(STA) perl)
	$(call views_need_files,$(INTEGRATION_SDC_DIR)/cie_$*.sdc $(INTEGRATION_BLOCK_SDC_$*) $(INTEGRATION_NETLIST) \
	  $(INTEGRATION_SPEF) $(call views_libs,$(INTEGRATION_CORNER)))
	@$(call views_gate_copies,$(INTEGRATION_CORNER))
	@mkdir -p $(INTEGRATION_DIR)
	@rm -f $(INTEGRATION_DIR)/$*.txt $(INTEGRATION_DIR)/check_integration_sdc_$*.rpt
	@$(call views_run,$(STA) -no_splash,scripts/check_integration_sdc.tcl,$(INTEGRATION_DIR)/$*.log, \
	  CIE_LIBS='$(call views_gate_libs,$(INTEGRATION_CORNER))' CIE_NETLIST=$(INTEGRATION_NETLIST) \
	  CIE_SPEF=$(INTEGRATION_SPEF) CIE_SDC=$(INTEGRATION_SDC_DIR)/cie_$*.sdc CIE_BLOCK_SDC=$(INTEGRATION_BLOCK_SDC_$*) \
	  CIE_PORTS='$(INTEGRATION_PORTS)' CIE_RESULTS=$(INTEGRATION_DIR)/$*.txt)
	@$(VIEWS_PYTHON) scripts/check_integration_sdc.py --mode $* --sdc $(INTEGRATION_SDC_DIR)/cie_$*.sdc \
	  --block-sdc $(INTEGRATION_BLOCK_SDC_$*) --results $(INTEGRATION_DIR)/$*.txt \
	  --tolerance $(INTEGRATION_TOLERANCE) --report $(INTEGRATION_DIR)/check_integration_sdc_$*.rpt \
	  $(INTEGRATION_FLAGS_$*)

check_integration_sdc:
	@status=0; \
	for mode in $(INTEGRATION_MODES); do \
	  $(MAKE) --no-print-directory check_integration_sdc_$$mode || status=1; \
	done; exit $$status
