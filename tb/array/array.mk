# FOUR-COPY ARRAY BENCH
# Four abutted copies in the simulator, each test with each seed in a run of
# its own. A run passes only when the simulator exits 0 within the time
# limit, no line starts with BENCH FAIL and the last line is BENCH PASS.
ARRAY_DIR ?= build/array
ARRAY_LIST ?= tb/array/cie_array_tb.f
ARRAY_TESTS ?= normal core_reset ring_reset
ARRAY_SEEDS ?= 1 2 3
ARRAY_TIMEOUT := 300

.PHONY: bench_array
bench_array:
	@[ -n '$(value four_state_sim)' ] || { echo "$@: the tools' make include defines no four_state_sim"; exit 1; }
	@[ -f "$(ARRAY_LIST)" ] || { echo "$@: file list $(ARRAY_LIST) is missing"; exit 1; }
	@mkdir -p $(ARRAY_DIR)
	@failed=0; \
	for test in $(ARRAY_TESTS); do for seed in $(ARRAY_SEEDS); do \
	  log=$(ARRAY_DIR)/$$test.$$seed.log; start=$$(date +%s); \
	  timeout $(ARRAY_TIMEOUT) $(call four_state_sim,$(ARRAY_LIST),cie_array_tb,$$seed) +test=$$test +seed=$$seed \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status = 124 ]; then verdict="ran out of time"; \
	  elif [ $$status != 0 ]; then verdict="exit $$status"; \
	  elif grep -q '^BENCH FAIL' $$log; then verdict="BENCH FAIL"; \
	  elif [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then verdict="no BENCH PASS"; \
	  else verdict=PASS; fi; \
	  grep '^BENCH FAIL' $$log | head -5; \
	  echo "bench_array $$test seed $$seed: $$verdict in $$(( $$(date +%s) - start )) s (log $$log)"; \
	  [ "$$verdict" = PASS ] || failed=1; \
	done; done; \
	exit $$failed
