# HANDSHAKE ECO BENCH
# The patched bench on the patched RTL (make eco_src) and on release 1.0's
# RTL (make eco_base). Every run reads the copies in the build folder, so
# the committed bench and RTL stay as released.
ECO_BENCH_OUT := build/signoff_eco_bench
ECO_SIGNOFF_CONFIG ?= signoff/cie_eco.toml
ECO_COPY_FILES = $(shell find $(1)/rtl $(1)/tb $(1)/tests -type f 2>/dev/null | sort) $(1)/design.json

# eco_need COPY,TARGET: the copy must be there
eco_need = @[ -f $(1)/design.json ] || { echo "$@: $(1) is missing, run make $(2) first"; exit 1; }

.PHONY: eco_bench eco_bench_skew eco_bench_skew_base eco_bench_array

# SIGN-OFF BENCH
# The sign-off command's bench, coverage and mutants on the patched copy,
# skipped while the copy, the configuration and the command are unchanged.
eco_bench:
	$(call eco_need,$(ECO_SRC),eco_src)
	$(call run_if_changed,eco_bench,$(call ECO_COPY_FILES,$(ECO_SRC)) $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_LIMITS),$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(ECO_BENCH_OUT),$(ECO_BENCH_OUT)/report.json,$(SIGNOFF_VERSION))

# SKEW RUNS
# tb/skew.mk's runs, and the reset pairs of every domain order, each pair
# run sweeping the spacings 0 to 8, at 32 skew seeds. The file list names
# the copy's bench, and skew_bench maps its rtl/ lines to the copy's RTL.
# ECO_SKEW_DIR is release 1.1's folder; every other release passes its own
# (ECO_SKEW_DIR=build/cie_compact/skew), since skew_bench empties its folder
# when it starts, and a run of another release there deletes this one's logs.
ECO_SKEW_DIR := $(ECO_BUILD)/skew
ECO_SKEW_SEEDS := $(shell seq 1 32)
ECO_SKEW_PAIRS := ring_ring core_core ring_core core_ring
ECO_SKEW_RUNS := resets:1 resets:2 resets:3 reset_crossing:1 reset_repeat:1 \
  $(foreach pair,$(ECO_SKEW_PAIRS),reset_repeat.$(pair):1)
# The planned number of runs: the five runs and the four pair orders above,
# each at 32 skew seeds. A skew target fails unless its summary holds
# exactly this many runs (scripts/check_skew_summary.py).
ECO_SKEW_PLANNED := 288
SKEW_SUMMARY_CHECK := python3 scripts/check_skew_summary.py

# eco_skew_plan: the run and seed lists must give the planned number of
# runs, checked before the first run
eco_skew_plan = [ $$(( $(words $(SKEW_RUNS)) * $(words $(SKEW_SEEDS)) )) = $(ECO_SKEW_PLANNED) ] \
  || { echo "$@: $(words $(SKEW_RUNS)) runs at $(words $(SKEW_SEEDS)) skew seeds are not the $(ECO_SKEW_PLANNED) planned (ECO_SKEW_PLANNED)"; exit 1; }

# eco_lock FILE: holds the lock FILE until the recipe line ends, and fails
# at once if another run holds it, so that two runs never share a folder
eco_lock = mkdir -p $(dir $(1)) && exec 9> $(1) \
  && { flock -n 9 || { echo "$@: another run holds $(1); give each release its own folder"; exit 1; }; }

eco_bench_skew eco_bench_skew_base: SKEW_SEEDS = $(ECO_SKEW_SEEDS)
eco_bench_skew eco_bench_skew_base: SKEW_RUNS = $(ECO_SKEW_RUNS)
eco_bench_skew: SKEW_FILE_LIST = $(ECO_SKEW_DIR)/src.f
eco_bench_skew_base: SKEW_FILE_LIST = $(ECO_SKEW_DIR)/base.f

# eco_skew_list COPY,LIST: the copy's skew file list
eco_skew_list = mkdir -p $(dir $(2)) && sed 's|^tb/|$(1)/tb/|' $(1)/tb/cie_tb_skew.f > $(2)

# eco_skew_table OUT: pass and fail by run, then failing pair runs by
# domain order and spacing, from the bench's own line for each spacing
define eco_skew_table
awk '$$3 == "skew" && $$4 == "seed" { name = $$1 " " $$2; runs[name]++; count[name, $$6]++; if (!(name in seen)) { seen[name] = 1; order[++names] = name } } \
  END { printf "%-36s %5s %5s %5s\n", "run", "pass", "fail", "error"; \
        for (n = 1; n <= names; n++) printf "%-36s %5d %5d %5d\n", order[n], count[order[n], "PASS"], count[order[n], "FAIL"], count[order[n], "ERROR"] }' \
  $(1)/summary.txt; \
echo "reset pairs: failing runs by spacing in ring cycles (of $(words $(SKEW_SEEDS)) seeds), with spacings not reached"; \
printf '%-10s' spacing; for spacing in 0 1 2 3 4 5 6 7 8; do printf ' %3d' $$spacing; done; echo; \
for pair in $(ECO_SKEW_PAIRS); do \
  cat $(1)/reset_repeat.$$pair-*.log 2>/dev/null | awk -v pair=$$pair -v runs=$(words $(SKEW_SEEDS)) \
    '$$1 == "reset_repeat:" && $$2 == pair && $$3 == "spacing" { verdict = $$5; sub(/,$$/, "", verdict); result[$$4, verdict]++ } \
     END { line = sprintf("%-10s", pair); missing = ""; \
           for (s = 0; s <= 8; s++) { line = line sprintf(" %3d", result[s, "fail"]); \
             gone = runs - result[s, "pass"] - result[s, "fail"]; if (gone) missing = missing sprintf(" %d at %d", gone, s) } \
           print line (missing == "" ? "" : "   not reached:" missing) }'; \
done
endef

eco_bench_skew:
	$(call eco_need,$(ECO_SRC),eco_src)
	@$(eco_skew_plan)
	@$(call eco_lock,$(ECO_SKEW_DIR)/src.lock); \
	$(call eco_skew_list,$(ECO_SRC),$(SKEW_FILE_LIST)) || exit 1; \
	status=0; \
	($(call skew_bench,$(ECO_SRC)/rtl,$(ECO_SKEW_DIR)/src)) || status=1; \
	$(call eco_skew_table,$(ECO_SKEW_DIR)/src); \
	$(SKEW_SUMMARY_CHECK) skew --planned $(ECO_SKEW_PLANNED) $(ECO_SKEW_DIR)/src/summary.txt || status=1; \
	exit $$status

# Release 1.0's RTL must keep failing exactly as recorded. Each run in
# ECO_BASE_IMAGE_RUNS and ECO_BASE_STATUS_RUNS fails with some seed and no
# other run fails, the summary holds the planned number of runs and none
# ends in an error, and every failure is of its run's kind: an image that
# ran with a set it must not have, or a status shadow load that the
# snapshot check refuses. The pair runs fail at
# exactly the pair orders and spacings of ECO_BASE_PAIR_FAILS.
ECO_BASE_IMAGE_RUNS := reset_repeat reset_repeat.ring_ring
ECO_BASE_STATUS_RUNS := reset_crossing reset_repeat.core_core
ECO_BASE_FAILING := $(ECO_BASE_IMAGE_RUNS) $(ECO_BASE_STATUS_RUNS)
ECO_BASE_PAIR_FAILS := ring_ring:2 ring_ring:3 core_core:2 core_core:3 core_core:4
ECO_FAIL_PREFIX := ^BENCH FAIL cycle [0-9]+ \([0-9.]+ ns\):
ECO_FAIL_TOTAL := ^BENCH FAIL [0-9]+ errors in test

# eco_base_verdict OUT: the checks above on the base runs in OUT
define eco_base_verdict
out=$(1); \
[ -f $$out/summary.txt ] || { echo "$@: no summary was written"; exit 1; }; \
$(call eco_skew_table,$$out); \
status=0; \
$(SKEW_SUMMARY_CHECK) skew --allow-fail --planned $(ECO_SKEW_PLANNED) $$out/summary.txt || status=1; \
if awk '$$6 == "ERROR" { found = 1 } END { exit !found }' $$out/summary.txt; then echo "$@: a run on release 1.0's RTL ended in an error"; status=1; fi; \
for test in $$(awk '$$6 == "FAIL" { print $$1 }' $$out/summary.txt | sort -u); do \
  case " $(ECO_BASE_FAILING) " in *" $$test "*) ;; *) echo "$@: $$test fails on release 1.0's RTL"; status=1;; esac; \
done; \
for test in $(ECO_BASE_FAILING); do \
  awk -v test=$$test '$$1 == test && $$6 == "FAIL" { found = 1 } END { exit !found }' $$out/summary.txt \
    || { echo "$@: $$test passes with every seed on release 1.0's RTL"; status=1; }; \
done; \
odd=0; \
for log in $$out/*.log; do \
  name=$$(basename $$log .log); test=$${name%-*-*}; kind='$(ECO_FAIL_TOTAL)'; \
  case " $(ECO_BASE_IMAGE_RUNS) " in *" $$test "*) kind="$$kind|$(ECO_FAIL_PREFIX) image [0-9]+ intensity: ";; esac; \
  case " $(ECO_BASE_STATUS_RUNS) " in *" $$test "*) kind="$$kind|$(ECO_FAIL_PREFIX) status shadow: ";; esac; \
  odd=$$(( odd + $$(grep '^BENCH FAIL' $$log | grep -v -c -E "$$kind") )); \
done; \
[ $$odd = 0 ] || { echo "$@: $$odd failures not of their run's kind"; status=1; }; \
seen=$$(cat $$out/reset_repeat.*.log | awk '$$1 == "reset_repeat:" && $$3 == "spacing" && $$5 != "pass" { print $$2 ":" $$4 }' | sort -u | tr '\n' ' '); \
expected=$$(echo $(ECO_BASE_PAIR_FAILS) | tr ' ' '\n' | sort -u | tr '\n' ' '); \
[ "$$seen" = "$$expected" ] || { echo "$@: reset pairs fail at $$seen, recorded $$expected"; status=1; }; \
reached=$$(cat $$out/reset_repeat.*.log | grep -c -E '^reset_repeat: [a-z_]+ spacing [0-9]+ '); \
expected=$$(( $(words $(ECO_SKEW_PAIRS)) * 9 * $(words $(SKEW_SEEDS)) )); \
[ $$reached = $$expected ] || { echo "$@: $$reached of $$expected pair blocks reached"; status=1; }; \
failed=$$(awk '$$6 == "FAIL"' $$out/summary.txt | wc -l); \
[ $$status = 0 ] && echo "$@: $$failed runs fail on release 1.0's RTL, all as recorded"; \
exit $$status
endef

eco_bench_skew_base:
	$(call eco_need,$(ECO_BASE),eco_base)
	@$(eco_skew_plan)
	@$(call eco_lock,$(ECO_SKEW_DIR)/base.lock); \
	$(call eco_skew_list,$(ECO_BASE),$(SKEW_FILE_LIST)) || exit 1; \
	($(call skew_bench,$(ECO_BASE)/rtl,$(ECO_SKEW_DIR)/base)) || true; \
	$(call eco_base_verdict,$(ECO_SKEW_DIR)/base)

# ARRAY BENCH
# tb/array's runs with the file list pointed at the patched copy. As with
# the skew runs, ECO_ARRAY_DIR is release 1.1's folder and every other
# release passes its own. bench_array prints a line a run and no total;
# its output is kept in summary.txt, which must hold the planned runs, the
# three tests at three seeds each, all passed.
ECO_ARRAY_DIR := $(ECO_BUILD)/array
ECO_ARRAY_PLANNED := 9

# Under make -n the line that runs bench_array still runs, to print its
# commands; its output is then not kept and not checked.
eco_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

eco_bench_array:
	$(call eco_need,$(ECO_SRC),eco_src)
	@[ $$(( $(words $(ARRAY_TESTS)) * $(words $(ARRAY_SEEDS)) )) = $(ECO_ARRAY_PLANNED) ] \
	  || { echo "$@: $(words $(ARRAY_TESTS)) tests at $(words $(ARRAY_SEEDS)) seeds are not the $(ECO_ARRAY_PLANNED) runs planned (ECO_ARRAY_PLANNED)"; exit 1; }
	@mkdir -p $(ECO_ARRAY_DIR)
	@sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/array/cie_array_tb.f > $(ECO_ARRAY_DIR)/files.f
	@set -o pipefail; \
	$(MAKE) --no-print-directory bench_array ARRAY_LIST=$(ECO_ARRAY_DIR)/files.f ARRAY_DIR=$(ECO_ARRAY_DIR) \
	  | tee $(if $(eco_dry_run),/dev/null,$(ECO_ARRAY_DIR)/summary.txt); \
	status=$$?; \
	$(if $(eco_dry_run),,$(SKEW_SUMMARY_CHECK) array --planned $(ECO_ARRAY_PLANNED) $(ECO_ARRAY_DIR)/summary.txt || status=1;) \
	exit $$status

# The verdict alone, on the base runs already in the build folder
.PHONY: check_eco_skew_base
check_eco_skew_base: SKEW_SEEDS = $(ECO_SKEW_SEEDS)
check_eco_skew_base:
	@$(call eco_base_verdict,$(ECO_SKEW_DIR)/base)

# CHECKER CASES
# scripts/check_skew_summary.py on the summaries in tests/cases. Each line
# of tests/cases/skew_cases.tsv gives the expected result, PASS or the
# failure that the checker must report, then the checker's arguments. The
# target passes only if every good summary passes and every bad one fails
# with its reason. The checker's output for each case is kept in
# build/skew_check_cases.
SKEW_CASES := tests/cases/skew_cases.tsv
SKEW_CASES_DIR := build/skew_check_cases

.PHONY: check_skew_summary_cases
check_skew_summary_cases:
	@[ -f $(SKEW_CASES) ] || { echo "$@: $(SKEW_CASES) is missing"; exit 1; }
	@rm -rf $(SKEW_CASES_DIR) && mkdir -p $(SKEW_CASES_DIR)
	@cases=0; wrong=0; \
	while IFS=$$'\t' read -r expected args; do \
	  case "$$expected" in ''|'#'*) continue;; esac; \
	  cases=$$((cases + 1)); out=$(SKEW_CASES_DIR)/case_$$cases.txt; \
	  $(SKEW_SUMMARY_CHECK) $$args > $$out 2>&1; rc=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    if [ $$rc = 0 ]; then result="passes, as it must"; else result="WRONG: exit $$rc, expected a pass"; fi; \
	  elif [ $$rc != 1 ]; then result="WRONG: exit $$rc, expected 1 with '$$expected'"; \
	  elif grep '^FAIL: ' $$out | grep -q -F -- "$$expected"; then result="fails, as it must: $$expected"; \
	  else result="WRONG: fails without '$$expected'"; fi; \
	  echo "$@: $$args: $$result"; \
	  case "$$result" in WRONG*) wrong=$$((wrong + 1)); sed 's/^/    /' $$out;; esac; \
	done < $(SKEW_CASES); \
	[ $$cases != 0 ] || { echo "$@: $(SKEW_CASES) holds no case"; exit 1; }; \
	echo "$@: $$((cases - wrong)) of $$cases cases as expected"; \
	[ $$wrong = 0 ]
