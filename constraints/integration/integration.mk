# INTEGRATION CONSTRAINTS
# The chip team's copies of the block constraints, read into OpenSTA with
# the routed netlist, its SPEF and the SS libraries. Each must be read
# without a message, leave no endpoint unconstrained or register unclocked,
# and give the block constraints' slack at a set of port paths. Include
# after flow/views.mk, whose library lists and session runner it uses.
INTEGRATION_SDC_DIR ?= constraints/integration
INTEGRATION_MODES := func shift
INTEGRATION_NETLIST ?= build/cie/final/cie.v
INTEGRATION_SPEF ?= build/cie/final/cie.spef
INTEGRATION_DIR ?= build/integration
INTEGRATION_CORNER := ss
INTEGRATION_TOLERANCE := 0.002
INTEGRATION_PORTS := coord_w_data[3] coord_e_ready coord_w_ready coord_e_data[3] img_data[5] res_ready \
  img_ready res_data[3] ring_w_data[2] ring_e_data[2] scan_in[2] scan_out[2] scan_in[15] scan_out[15] \
  rst_n ring_rst_n

# CLOCK GATES HELD OPEN
# The kit's clock gate passes the rising edge only through its default
# arc, and OpenSTA disables that arc once the condition of the gate's
# falling-only arc, ENA + !ENA * SE, is constant. With the scan enable held
# high, every register behind a gate would lose its clock in shift. The
# check reads copies of the SEQ libraries without that condition in both
# modes, as sign-off does.
INTEGRATION_LIB_DIR = $(INTEGRATION_DIR)/liberty
integration_libs = $(foreach lib,$(call views_libs,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))), \
  $(INTEGRATION_LIB_DIR)/$(notdir $(lib)),$(lib)))

# integration_mend CORNER: write the copies, failing where the condition is not found
define integration_mend
mkdir -p $(INTEGRATION_LIB_DIR); \
for lib in $(foreach lib,$(call views_libs,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib))); do \
  copy=$(INTEGRATION_LIB_DIR)/$$(basename $$lib); \
  perl -0pe '$$n += s/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g; END { exit !$$n }' \
    $$lib > $$copy.$$$$ && mv $$copy.$$$$ $$copy \
    || { rm -f $$copy.$$$$; echo "$@: no clock gate condition found in $$lib"; exit 1; }; \
done
endef

.PHONY: check_integration_sdc

check_integration_sdc_%:
	$(call views_need_tools,$(STA) perl)
	$(call views_need_files,$(INTEGRATION_SDC_DIR)/cie_$*.sdc constraints/cie_$*.sdc $(INTEGRATION_NETLIST) \
	  $(INTEGRATION_SPEF) $(call views_libs,$(INTEGRATION_CORNER)))
	@$(call integration_mend,$(INTEGRATION_CORNER))
	@mkdir -p $(INTEGRATION_DIR)
	@rm -f $(INTEGRATION_DIR)/$*.txt $(INTEGRATION_DIR)/check_integration_sdc_$*.rpt
	@$(call views_run,$(STA) -no_splash,scripts/check_integration_sdc.tcl,$(INTEGRATION_DIR)/$*.log, \
	  CIE_LIBS='$(call integration_libs,$(INTEGRATION_CORNER))' CIE_NETLIST=$(INTEGRATION_NETLIST) \
	  CIE_SPEF=$(INTEGRATION_SPEF) CIE_SDC=$(INTEGRATION_SDC_DIR)/cie_$*.sdc CIE_BLOCK_SDC=constraints/cie_$*.sdc \
	  CIE_PORTS='$(INTEGRATION_PORTS)' CIE_RESULTS=$(INTEGRATION_DIR)/$*.txt)
	@$(VIEWS_PYTHON) scripts/check_integration_sdc.py --mode $* --sdc $(INTEGRATION_SDC_DIR)/cie_$*.sdc \
	  --block-sdc constraints/cie_$*.sdc --results $(INTEGRATION_DIR)/$*.txt \
	  --tolerance $(INTEGRATION_TOLERANCE) --report $(INTEGRATION_DIR)/check_integration_sdc_$*.rpt

check_integration_sdc:
	@status=0; \
	for mode in $(INTEGRATION_MODES); do \
	  $(MAKE) --no-print-directory check_integration_sdc_$$mode || status=1; \
	done; exit $$status
