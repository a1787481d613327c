# WORST PATHS AT SIGN-OFF
# make signoff_paths SIGNOFF_PATHS_RUN=FOLDER reads another sign-off run's
# folder, for example one kept from an earlier build.
SIGNOFF_PATHS_NAME ?= cie
SIGNOFF_PATHS_RUN ?= build/signoff/$(SIGNOFF_PATHS_NAME)
SIGNOFF_PATHS_DIR := build/signoff_paths
SIGNOFF_PATHS_CASE := tests/cases/signoff_paths_truncated

.PHONY: signoff_paths check_signoff_paths_case

signoff_paths:
	@mkdir -p $(SIGNOFF_PATHS_DIR)
	@output=$(SIGNOFF_PATHS_DIR)/$(notdir $(abspath $(SIGNOFF_PATHS_RUN))).txt; \
	python3 scripts/report_signoff_paths.py $(SIGNOFF_PATHS_RUN) > $$output.new \
	  && mv $$output.new $$output && cat $$output \
	  || { rm -f $$output.new; echo "$@: no report for $(SIGNOFF_PATHS_RUN)"; exit 1; }

# The truncated report must stop the script, with the path it broke off in.
check_signoff_paths_case:
	@output=$$(python3 scripts/report_signoff_paths.py $(SIGNOFF_PATHS_CASE) 2>&1); status=$$?; \
	echo "$$output" | tail -1; \
	if [ $$status = 1 ] && echo "$$output" | grep -q "ends inside the path"; then \
	  echo "$@: PASS"; else echo "$@: FAIL, the truncated report was read (exit $$status)"; exit 1; fi
