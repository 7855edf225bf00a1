# Variables of the root Makefile (CHECKS, RTL_FILES, NUM_PASSES) are read only in recipes, because
# this file may be included before they are set.
LOCK_RUNS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: lock-runs lock-runs-results

# LOCK CASES
# Each line of the list runs the lock case bench on one case, four at a time on one thread each.
# The run's name is its +cases value. A run passes only if the simulator exits 0, its status file
# says that $finish ended it, and its log holds LOCKCASE PASS with its name and no LOCKCASE FAIL.
LOCK_RUNS_LIST ?= $(if $(filter 2,$(NUM_PASSES)),tests/bench_lock_2pass.txt,tests/bench_lock.txt)
LOCK_RUNS_JOBS ?= 4
LOCK_RUNS_TIMEOUT ?= 300
LOCK_RUNS_PLUSARGS ?=
LOCK_RUNS_DIR ?= $(CHECKS)/lock_runs
LOCK_RUNS_BENCH = tb/tb_apb_master.sv tb/tb_symbol_source.sv tb/tb_ts_scoreboard.sv tb/lock/lock_cases_tb.sv
lock_runs_defines = $(if $(filter 2,$(NUM_PASSES)),+define+MUSCARI_NUM_PASSES=2)
lock_runs_names = $(if $(filter lock-runs-results,$(MAKECMDGOALS)),$(shell cut -f1 $(LOCK_RUNS_DIR)/runs.txt))

lock-runs:
	@mkdir -p $(LOCK_RUNS_DIR)
	@rm -f $(LOCK_RUNS_DIR)/runs.txt $(LOCK_RUNS_DIR)/*.result $(LOCK_RUNS_DIR)/*.log $(LOCK_RUNS_DIR)/*.status
	@test -s $(LOCK_RUNS_LIST) || { echo "lock-runs: no case list $(LOCK_RUNS_LIST)"; echo "0 passed, 1 failed"; exit 1; }
	@awk 'NF { name = ""; \
	        for (i = 1; i <= NF; i++) if ($$i ~ /^\+cases=/) name = substr($$i, 8); \
	        if (name == "" || name ~ /,/) { print "lock-runs: line " NR " needs +cases= with one case" > "/dev/stderr"; exit 1 } \
	        print name "\t" $$0 }' $(LOCK_RUNS_LIST) > $(LOCK_RUNS_DIR)/runs.txt \
	    || { echo "0 passed, 1 failed"; exit 1; }
	@repeated=$$(cut -f1 $(LOCK_RUNS_DIR)/runs.txt | sort | uniq -d); \
	test -z "$$repeated" || { echo "lock-runs: cases listed twice:" $$repeated; echo "0 passed, 1 failed"; exit 1; }
	@echo "lock-runs: $$(wc -l < $(LOCK_RUNS_DIR)/runs.txt) runs of $(LOCK_RUNS_LIST), $(LOCK_RUNS_JOBS) at a time, passes $(NUM_PASSES)"
	@$(MAKE) -f $(LOCK_RUNS_MAKEFILE) --no-print-directory -k -j$(LOCK_RUNS_JOBS) lock-runs-results || true
	@passed=0; failed=0; \
	for name in $$(cut -f1 $(LOCK_RUNS_DIR)/runs.txt); do \
	    result=$(LOCK_RUNS_DIR)/$$name.result; \
	    if [ -f $$result ]; then cat $$result; else echo "FAIL $$name (no result)"; fi; \
	    if head -1 $$result 2>/dev/null | grep -q '^PASS'; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

lock-runs-results: $(patsubst %,$(LOCK_RUNS_DIR)/%.result,$(lock_runs_names))

$(LOCK_RUNS_DIR)/%.result: $(LOCK_RUNS_DIR)/runs.txt
	@run=$$(awk -F'\t' -v name=$* '$$1 == name { print $$2 }' $<); \
	log=$(LOCK_RUNS_DIR)/$*.log; \
	start=$$(date +%s%N); \
	timeout $(LOCK_RUNS_TIMEOUT) $(SIMULATE) -f tb/xcheck/models.f $(lock_runs_defines) $(RTL_FILES) $(LOCK_RUNS_BENCH) \
	    --top lock_cases_tb --threads 1 --build-threads 1 $$run $(LOCK_RUNS_PLUSARGS) \
	    --status $(LOCK_RUNS_DIR)/$*.status --status-ended > $$log 2>&1; \
	code=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	seconds=$$((tenths / 10)).$$((tenths % 10)); \
	if [ $$code -eq 0 ] && sed -n 2p $(LOCK_RUNS_DIR)/$*.status 2>/dev/null | grep -q '^finish ' \
	    && grep -qx "LOCKCASE PASS $*" $$log && ! grep -q '^LOCKCASE FAIL' $$log; then \
	    printf 'PASS %-28s %6s s\n' $* $$seconds > $@; \
	else \
	    printf 'FAIL %-28s %6s s, exit %s, see %s\n' $* $$seconds $$code $$log > $@; \
	    grep -E '^LOCKCASE FAIL|^ERROR|: error: ' $$log | head -4 | cut -c1-300 | sed 's/^/    /' >> $@; \
	    if [ $$code -eq 124 ]; then echo "    stopped after $(LOCK_RUNS_TIMEOUT) s" >> $@; fi; \
	fi
