# Variables of the root Makefile (CHECKS, RTL_FILES, NUM_PASSES) are read only in recipes, because
# this file may be included before they are set.
LOCK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: lock-status lock-status-results

# LOCK AND STATUS BENCH
# Every test of tb/lock runs alone, side by side on one thread each. A test passes only if the
# simulator exits 0, its status file says that $finish ended it, and its log holds LOCKTEST PASS
# with its name and no LOCKTEST FAIL.
LOCK_TESTS ?= depuncture_gap status_phase dwell_lock
LOCK_JOBS ?= 3
LOCK_TIMEOUT ?= 300
LOCK_STIMULUS ?= tests/cases
LOCK_PLUSARGS ?=
LOCK_DIR ?= $(CHECKS)/lock_status
LOCK_BENCH = tb/tb_apb_master.sv tb/tb_symbol_source.sv tb/lock/lock_status_tb.sv
lock_defines = $(if $(filter 2,$(NUM_PASSES)),+define+MUSCARI_NUM_PASSES=2)

lock-status:
	@mkdir -p $(LOCK_DIR)
	@rm -f $(foreach name,$(LOCK_TESTS),$(LOCK_DIR)/$(name).result $(LOCK_DIR)/$(name).log $(LOCK_DIR)/$(name).status)
	@$(MAKE) -f $(LOCK_MAKEFILE) --no-print-directory -k -j$(LOCK_JOBS) lock-status-results || true
	@passed=0; failed=0; \
	for name in $(LOCK_TESTS); do \
	    result=$(LOCK_DIR)/$$name.result; \
	    if [ -f $$result ]; then cat $$result; else echo "FAIL $$name (no result)"; fi; \
	    if head -1 $$result 2>/dev/null | grep -q '^PASS'; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

lock-status-results: $(patsubst %,$(LOCK_DIR)/%.result,$(LOCK_TESTS))

$(LOCK_DIR)/%.result:
	@log=$(LOCK_DIR)/$*.log; \
	start=$$(date +%s%N); \
	timeout $(LOCK_TIMEOUT) $(SIMULATE) -f tb/xcheck/models.f $(lock_defines) $(RTL_FILES) $(LOCK_BENCH) \
	    --top lock_status_tb --threads 1 --build-threads 1 +test=$* +stimulus=$(LOCK_STIMULUS) $(LOCK_PLUSARGS) \
	    --status $(LOCK_DIR)/$*.status --status-ended > $$log 2>&1; \
	code=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	seconds=$$((tenths / 10)).$$((tenths % 10)); \
	if [ $$code -eq 0 ] && sed -n 2p $(LOCK_DIR)/$*.status | grep -q '^finish ' \
	    && grep -qx "LOCKTEST PASS $*" $$log && ! grep -q '^LOCKTEST FAIL' $$log; then \
	    printf 'PASS %-16s %6s s\n' $* $$seconds > $@; \
	else \
	    printf 'FAIL %-16s %6s s, exit %s, see %s\n' $* $$seconds $$code $$log > $@; \
	    grep -E '^(LOCKTEST|ERROR|FATAL)|: error: ' $$log | head -6 | cut -c1-300 | sed 's/^/    /' >> $@; \
	    if [ $$code -eq 124 ]; then echo "    stopped after $(LOCK_TIMEOUT) s" >> $@; fi; \
	fi
