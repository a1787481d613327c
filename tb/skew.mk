# SYNCHRONIZER SKEW
# The reset runs with every cie_sync replaced by a model that may take one
# more destination cycle on each input change. SKEW_RTL_DIR names another copy
# of the RTL, SKEW_OUT the folder of its logs.
SKEW_DIR := build/skew
SKEW_RTL_DIR ?= rtl
SKEW_OUT ?= $(SKEW_DIR)/runs
SKEW_FILE_LIST ?= tb/cie_tb_skew.f
SKEW_SEEDS ?= 1 2 3 4 5 6 7 8
SKEW_RUNS ?= resets:1 resets:2 resets:3 reset_crossing:1 reset_repeat:1
SKEW_TIMEOUT ?= 300
SKEW_MODELS := 8

.PHONY: bench_skew bench_skew_fault

# skew_bench RTL_DIR,OUT: every run, its log in OUT and a line in OUT/summary.txt.
# A run passes only if the simulator exits 0, all eight synchronizers print
# the model's seed, no BENCH FAIL is printed, the bench's last line is BENCH
# PASS and the model delayed at least one change.
define skew_bench
[ -n '$(value four_state_sim)' ] || { echo "$@: the tools' make include defines no four_state_sim"; exit 1; }; \
rm -rf $(2) && mkdir -p $(2); \
sed 's|^rtl/|$(1)/|' $(SKEW_FILE_LIST) > $(2)/files.f; \
for file in $$(cat $(2)/files.f); do \
  [ -f "$$file" ] || { echo "$@: $$file is missing"; exit 1; }; \
done; \
echo "RTL $(1), skew seeds $(SKEW_SEEDS)" | tee $(2)/summary.txt; \
start=$$(date +%s); \
for run in $(SKEW_RUNS); do \
  test=$${run%%:*}; test_seed=$${run##*:}; \
  for skew in $(SKEW_SEEDS); do \
    log=$(2)/$$test-$$test_seed-$$skew.log; \
    run_start=$$(date +%s.%N); \
    timeout $(SKEW_TIMEOUT) $(call four_state_sim,$(2)/files.f,cie_tb,1) \
      +test=$$test +seed=$$test_seed +sync_skew_seed=$$skew > $$log 2>&1; \
    status=$$?; \
    seconds=$$(echo "$$(date +%s.%N) - $$run_start" | bc); \
    models=$$(grep -c "^sync skew seed $$skew in " $$log); \
    changes=$$(awk '/^sync skew in .* late$$/ { total += $$5 } END { print total + 0 }' $$log); \
    late=$$(awk '/^sync skew in .* late$$/ { total += $$8 } END { print total + 0 }' $$log); \
    fails=$$(grep -c '^BENCH FAIL' $$log); \
    last=$$(grep -v '^sync skew ' $$log | tail -1); \
    if [ $$status = 124 ]; then verdict=ERROR; note="timed out after $(SKEW_TIMEOUT) s"; \
    elif [ $$status != 0 ]; then verdict=ERROR; note="exit $$status: $$(grep -v '^sync skew ' $$log | tail -1)"; \
    elif [ $$models != $(SKEW_MODELS) ]; then verdict=ERROR; note="$$models of $(SKEW_MODELS) synchronizers are the skew model"; \
    elif [ $$fails != 0 ]; then verdict=FAIL; note="$$(grep -m1 '^BENCH FAIL' $$log)"; \
    elif [ "$$last" != "BENCH PASS" ]; then verdict=ERROR; note="no BENCH PASS line"; \
    elif [ $$late = 0 ]; then verdict=ERROR; note="the model delayed none of $$changes changes"; \
    else verdict=PASS; note="$$changes changes, $$late late"; fi; \
    printf '%-22s skew seed %-3s %-5s %6.1f s  %s\n' "$$test +seed=$$test_seed" $$skew $$verdict $$seconds "$$note" \
      | tee -a $(2)/summary.txt; \
  done; \
done; \
runs=$$(grep -c -E ' (PASS|FAIL|ERROR) ' $(2)/summary.txt); \
passed=$$(grep -c ' PASS ' $(2)/summary.txt); \
echo "$@: $$passed of $$runs runs passed in $$(( $$(date +%s) - start )) s" | tee -a $(2)/summary.txt; \
[ $$passed = $$runs ]
endef

bench_skew:
	@$(call skew_bench,$(SKEW_RTL_DIR),$(SKEW_OUT))

# The same runs on a copy of the RTL with the fault put in. This passes only
# if some run fails on a bench check and none ends in an error.
SKEW_FAULT := tests/faults/no_flag_first.patch
SKEW_FAULT_DIR := $(SKEW_DIR)/no_flag_first

bench_skew_fault:
	@rm -rf $(SKEW_FAULT_DIR) && mkdir -p $(SKEW_FAULT_DIR)
	@cp -r rtl $(SKEW_FAULT_DIR)/rtl
	@patch -s -p1 -d $(SKEW_FAULT_DIR) < $(SKEW_FAULT) || { echo "$@: $(SKEW_FAULT) does not apply"; exit 1; }
	@($(call skew_bench,$(SKEW_FAULT_DIR)/rtl,$(SKEW_FAULT_DIR)/runs)) || true
	@summary=$(SKEW_FAULT_DIR)/runs/summary.txt; \
	[ -f $$summary ] || { echo "$@: no summary was written"; exit 1; }; \
	if grep -q ' ERROR ' $$summary; then echo "$@: a run on the faulty copy ended in an error"; exit 1; fi; \
	failed=$$(grep -c ' FAIL ' $$summary); \
	[ $$failed != 0 ] || { echo "$@: every run passed on the faulty copy"; exit 1; }; \
	echo "$@: $$failed runs fail on the faulty copy, as they must"
