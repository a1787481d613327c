# EQUIVALENCE CHECK OF A NETLIST AGAINST THE RTL
EQCHECK := eqcheck
EQCHECK_THREADS := 4
EQCHECK_WALL_S := 3600
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# With two clocks listed the glitch and crossing rule has to be off, so crossings
# rest on the sign-off check alone.
EQ_CLOCKS := clk ring_clk
EQ_CONTROL_RULE := off
EQ_HELD := scan_en: 0
# Scan outputs are tied low in the RTL and stitched in the layout.
EQ_REMOVED_PORTS := scan_out

empty :=
space := $(empty) $(empty)
comma := ,
eq_quoted = [$(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))]

# equivalence_command DIR,NETLIST,HINTS: the checker refuses paths through links and
# inputs beside its job, so it runs in the real folder with its inputs in in/.
define equivalence_command
rm -rf $(1) && mkdir -p $(1)/in || exit 1; \
$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) \
  $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $(1)/in/findings.txt -o $(1)/in/ref.v \
  $(RTL_FILES) > $(1)/reference.log 2>&1 || { echo "the RTL reference failed, see $(1)/reference.log"; exit 1; }; \
$(if $(EQ_REMOVED_PORTS),python3 tools/drop_ports.py $(2) $(1)/in/netlist.v --top $(TOP) $(addprefix --port ,$(EQ_REMOVED_PORTS)),cp $(2) $(1)/in/netlist.v) || exit 1; \
if [ -d "$(3)" ]; then cp -r $(3) $(1)/in/hints || exit 1; fi; \
{ printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(TOP)'" \
    "verilog_design2_top: '$(TOP)'" \
    "liberty_files: $(call eq_quoted,$(STD_LIBS) $(MACRO_LIBS))" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: $(call eq_quoted,$(EQ_CLOCKS))" \
    "control_rule: $(EQ_CONTROL_RULE)" \
    "constants: {$(EQ_HELD)}" \
    "threads: $(EQCHECK_THREADS)" \
    "budget_wall_s: $(EQCHECK_WALL_S)" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"; \
  if [ -d "$(3)" ]; then echo "hints: ['in/hints']"; fi; } > $(1)/job.yaml || exit 1; \
status=0; (cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > verdict.txt 2>&1) || status=$$?; \
grep -h "Verdict" $(1)/verdict.txt; \
if [ $$status -ne 0 ]; then echo "equivalence check of $(2) failed with exit $$status"; exit 1; fi
endef
equivalence_scripts = tools/eqcheck.mk tools/drop_ports.py
equivalence_signature = $(SYNTH_VERSION) $(EQCHECK_VERSION)
