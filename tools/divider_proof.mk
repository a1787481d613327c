# REGISTRATION DIVIDER ALONE
# The sign-off's register comparison leaves some of the divider's registers to
# random cycles, so the divider is synthesized alone with the block's script and
# proved equal to its RTL.
DIVIDER_TOP := cie_registration_divider
DIVIDER_FILES = $(filter %/cie_clock_gate.sv %/cie_registration_divider.sv,$(RTL_FILES))
DIVIDER_DIR ?= build/divider_proof
DIVIDER_SYNTH_DIR := $(DIVIDER_DIR)/synth
DIVIDER_NETLIST ?= $(DIVIDER_SYNTH_DIR)/$(DIVIDER_TOP).v
DIVIDER_HINTS ?= $(DIVIDER_SYNTH_DIR)/stages
DIVIDER_EQ_NAME ?= $(notdir $(patsubst %/,%,$(dir $(DIVIDER_NETLIST))))
DIVIDER_EQ_DIR := $(DIVIDER_DIR)/equivalence/$(DIVIDER_EQ_NAME)

.PHONY: synth_divider equivalence_divider

synth_divider equivalence_divider: TOP := $(DIVIDER_TOP)
synth_divider equivalence_divider: RTL_FILES := $(DIVIDER_FILES)
synth_divider equivalence_divider: RTL_INCLUDES :=

# The unit has one clock and no scan outputs, so the glitch rule stays on.
equivalence_divider: EQ_CLOCKS := clk
equivalence_divider: EQ_REMOVED_PORTS :=
equivalence_divider: EQ_CONTROL_RULE := on
equivalence_divider: EQ_HELD :=

synth_divider:
	@[ "$(words $(RTL_FILES))" = 2 ] || { echo "$@: the RTL lists no divider and clock gate"; exit 1; }
	rm -rf $(DIVIDER_SYNTH_DIR) && mkdir -p $(DIVIDER_SYNTH_DIR)
	$(call synth_command,$(DIVIDER_SYNTH_DIR),)
	@cat $(DIVIDER_SYNTH_DIR)/cells.rpt

equivalence_divider: $(if $(filter $(DIVIDER_SYNTH_DIR)/%,$(DIVIDER_NETLIST)),synth_divider)
	@[ -f "$(DIVIDER_NETLIST)" ] || { echo "$@: $(DIVIDER_NETLIST) is missing"; exit 1; }
	@$(call equivalence_command,$(DIVIDER_EQ_DIR),$(DIVIDER_NETLIST),$(DIVIDER_HINTS))
