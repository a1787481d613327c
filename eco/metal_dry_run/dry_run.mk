# METAL-ONLY ECO DRY RUN
# The dry run's change is a patch on release 1.1's RTL and one on its bench,
# applied to a copy in the build folder after release 1.1's own patches.
# It is rehearsed on release 3.1's database and never released, so the
# committed RTL and bench stay as they are:
#   DRY_SRC   release 1.1's patches, then the dry run's
#   DRY_BASE  the same without the dry run's RTL patch, so that its test
#             can be seen to fail on release 1.1's RTL
# Each copy has a design.json whose paths name the copy.
DRY_DIR := eco/metal_dry_run
DRY_BUILD := build/metal_dry_run
DRY_SRC := $(DRY_BUILD)/src
DRY_BASE := $(DRY_BUILD)/base
DRY_RELEASE_PATCHES = $(sort $(wildcard eco/reset_handshake/*.patch))
DRY_PATCHES = $(DRY_RELEASE_PATCHES) $(DRY_DIR)/rtl.patch $(DRY_DIR)/bench.patch

dry_field = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
  print(" ".join(v))' $(DRY_SRC)/design.json $(1) 2>/dev/null)

.PHONY: dry_src dry_base dry_bench dry_bench_base dry_synth dry_equivalence

dry_src:
	@$(call eco_copy,$(DRY_SRC),$(DRY_PATCHES))
	@echo "dry_src: $(DRY_SRC) from $(DRY_PATCHES)"

dry_base:
	@$(call eco_copy,$(DRY_BASE),$(DRY_RELEASE_PATCHES) $(DRY_DIR)/bench.patch)
	@echo "dry_base: $(DRY_BASE) with release 1.1's RTL and the dry run's bench"

# BENCH
# The sign-off bench's runs from the copy's design.json, each with the
# first clock's period added last as the sign-off command adds it, then the
# dry run's own test. design.json already holds the twelve runs that the
# sign-off command allows, so the dry run's test stays out of it; the
# STATUS checks of the other runs read the new bit as well. Each run is one
# simulation of the copy's file list. A run passes only when the simulator
# exits 0 in time, no line starts with BENCH FAIL and the last line is
# BENCH PASS.
DRY_TESTS := +test=synced
DRY_BENCH_DIR := $(DRY_BUILD)/bench
DRY_BENCH_BASE_DIR := $(DRY_BUILD)/bench_base
DRY_BENCH_TIMEOUT := 300

# dry_bench_runs COPY,OUT,SIGNOFF_RUNS: the runs, a line each in OUT/summary.txt;
# SIGNOFF_RUNS empty leaves out design.json's runs
define dry_bench_runs
[ -n '$(value four_state_sim)' ] || { echo "$@: the tools' make include defines no four_state_sim"; exit 1; }; \
rm -rf $(2) && mkdir -p $(2); \
sed -e 's|^rtl/|$(1)/rtl/|' -e 's|^tb/|$(1)/tb/|' $(1)/tb/cie_tb.f > $(2)/files.f; \
for file in $$(cat $(2)/files.f); do \
  [ -f "$$file" ] || { echo "$@: $$file is missing"; exit 1; }; \
done; \
python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
runs = (d["bench"]["plusargs"] if sys.argv[2] else []) + sys.argv[3:]; \
print("\n".join(run + " +period_ns=" + str(d["clocks"][0]["period_ns"]) for run in runs))' \
  $(1)/design.json '$(3)' $(DRY_TESTS) > $(2)/runs.txt || exit 1; \
passed=0; runs=0; \
while IFS= read -r args; do \
  name=$$(echo "$$args" | sed -e 's/ +period_ns=.*//' -e 's/^+//' -e 's/ +/,/g'); \
  log=$(2)/$$name.log; start=$$(date +%s); \
  timeout $(DRY_BENCH_TIMEOUT) $(call four_state_sim,$(2)/files.f,cie_tb,1) $$args < /dev/null > $$log 2>&1; \
  status=$$?; \
  if [ $$status = 124 ]; then verdict=ERROR; note="ran out of time"; \
  elif [ $$status != 0 ]; then verdict=ERROR; note="exit $$status"; \
  elif grep -q '^BENCH FAIL' $$log; then verdict=FAIL; note="$$(grep -m1 '^BENCH FAIL' $$log)"; \
  elif [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then verdict=ERROR; note="no BENCH PASS line"; \
  else verdict=PASS; note=""; fi; \
  printf '%-32s %-5s %4d s  %s\n' "$$name" $$verdict $$(( $$(date +%s) - start )) "$$note" | tee -a $(2)/summary.txt; \
  runs=$$(( runs + 1 )); \
  [ $$verdict = PASS ] && passed=$$(( passed + 1 )); \
done < $(2)/runs.txt; \
echo "$@: $$passed of $$runs runs passed on $(1)" | tee -a $(2)/summary.txt; \
[ $$passed = $$runs ]
endef

dry_bench: dry_src
	@$(call dry_bench_runs,$(DRY_SRC),$(DRY_BENCH_DIR),signoff)

# The dry run's test on release 1.1's RTL must fail, and only on STATUS
# reads: each run fails, ends in no error, and every failure line but the
# total is a STATUS read.
dry_bench_base: dry_base
	@($(call dry_bench_runs,$(DRY_BASE),$(DRY_BENCH_BASE_DIR),)) || true
	@summary=$(DRY_BENCH_BASE_DIR)/summary.txt; \
	[ -f $$summary ] || { echo "$@: no summary was written"; exit 1; }; \
	runs=$$(grep -c -E ' (PASS|FAIL|ERROR) ' $$summary); \
	failed=$$(grep -c ' FAIL ' $$summary); \
	[ $$runs = $(words $(DRY_TESTS)) ] && [ $$failed = $$runs ] \
	  || { echo "$@: $$failed of $$runs runs failed on release 1.1's RTL, all $(words $(DRY_TESTS)) must"; exit 1; }; \
	odd=$$(cat $(DRY_BENCH_BASE_DIR)/*.log | grep '^BENCH FAIL' | grep -v -E '^BENCH FAIL [0-9]+ errors in test' \
	  | grep -v -c -E '^BENCH FAIL cycle [0-9]+ \([0-9.]+ ns\): [^:]+: STATUS [0-9a-f]{8}, expected'); \
	[ $$odd = 0 ] || { echo "$@: $$odd failures are not STATUS reads"; exit 1; }; \
	grep -h '^BENCH FAIL' $(DRY_BENCH_BASE_DIR)/*.log; \
	echo "$@: the dry run's test fails on release 1.1's RTL, on STATUS reads alone"

# SYNTHESIS
# eco_synth's steps on the dry run's copy: the synthesis target's own
# command and inputs at the core clock of constraints/cie_func.sdc, then
# the netlist rewrite of flow/flow.mk.
DRY_SYNTH_DIR := $(DRY_BUILD)/synth
DRY_REDUCED_DIR := $(DRY_BUILD)/reduced

dry_synth: dry_src
dry_synth: STAMP_DIR = $(DRY_BUILD)/stamps
dry_synth: RTL_FILES = $(call dry_field,files)
dry_synth: RTL_INCLUDES = $(call dry_field,inc)
dry_synth:
	@[ -n "$(strip $(RTL_FILES))" ] || { echo "$@: $(DRY_SRC)/design.json lists no files"; exit 1; }
	$(call run_if_changed,synth,$(SYNTH_INPUTS),rm -rf $(DRY_SYNTH_DIR) && mkdir -p $(DRY_SYNTH_DIR) \
	  && $(call synth_command,$(DRY_SYNTH_DIR),),$(DRY_SYNTH_DIR)/$(TOP).v,$(synth_signature))
	@cat $(DRY_SYNTH_DIR)/cells.rpt
	$(call run_if_changed,reduce,$(DRY_SYNTH_DIR)/$(TOP).v flow/reduce_inputs.py $(PD_REDUCE_LIBS), \
	  mkdir -p $(DRY_REDUCED_DIR) && python3 flow/reduce_inputs.py $(addprefix --lib ,$(PD_REDUCE_LIBS)) \
	  $(foreach pattern,$(PD_REDUCE_DONT_USE),--dont-use '$(pattern)') --in $(DRY_SYNTH_DIR)/$(TOP).v \
	  --out $(DRY_REDUCED_DIR)/$(TOP).v --report $(DRY_REDUCED_DIR)/reduce.rpt,$(DRY_REDUCED_DIR)/$(TOP).v,)

# CHANGE FILE AGAINST THE RTL PATCH
# The change file applied to release 3.0's final netlist, whose register
# names release 3.1 keeps: each new cell becomes an instance of its spare
# master, clocked from its clock port, and the result is proved equal to
# the dry run's RTL. Release 3.1's own proof runs on its ECO database.
DRY_CHANGE_START ?= build/cie_compact/final/$(TOP).v
DRY_CHANGE_DIR := $(DRY_BUILD)/change

dry_equivalence: dry_src
	@[ -f $(DRY_CHANGE_START) ] || { echo "$@: $(DRY_CHANGE_START) is missing"; exit 1; }
	@mkdir -p $(DRY_CHANGE_DIR)
	python3 $(DRY_DIR)/apply_change.py --netlist $(DRY_CHANGE_START) --change $(DRY_DIR)/change.eco \
	  --out $(DRY_CHANGE_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(DRY_CHANGE_DIR)/$(TOP).v EQ_NAME=metal_dry_run EQ_HINTS= \
	  EQ_DIR=$(DRY_BUILD)/equivalence STAMP_DIR=$(DRY_BUILD)/stamps \
	  'RTL_FILES=$(call dry_field,files)' 'RTL_INCLUDES=$(call dry_field,inc)'
