# Variables of the root Makefile (DESIGN, BUILD, REPORTS, RTL_FILES, NUM_PASSES) are read only in
# recipes, because this file may be included before they are set.
CHECKS ?= build/checks
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_THREADS := 4
PROOF_THREADS := 8

.PHONY: unit unit-results xcheck xcheck-netlist pins equivalence scan-sim scan-sim-toy power-probe \
    threshold-runs threshold-results threshold-runs-bad

# A run passes only if the simulator exits 0 and its status file says that $finish ended it
run_ended = sed -n 2p $(1) | grep -q '^finish '

# UNIT TESTBENCHES
# A list tb/unit/NAME.f runs the top NAME_tb, or NAME itself when the name already ends in _tb.
# Benches run four at a time on one thread each.
UNIT_DIR ?= tb/unit
UNIT_JOBS ?= 4
UNIT_TIMEOUT ?= 240
UNIT_LISTS = $(wildcard $(UNIT_DIR)/*.f)
UNIT_RESULTS = $(patsubst $(UNIT_DIR)/%.f,$(CHECKS)/unit/%.result,$(UNIT_LISTS))

unit:
	@rm -rf $(CHECKS)/unit
	@mkdir -p $(CHECKS)/unit
	@test -n "$(UNIT_LISTS)" || { echo "unit: no file list in $(UNIT_DIR)"; echo "0 passed, 1 failed"; exit 1; }
	@$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory -k -j$(UNIT_JOBS) unit-results UNIT_DIR=$(UNIT_DIR) || true
	@passed=0; failed=0; \
	for list in $(UNIT_LISTS); do \
	    name=$$(basename $$list .f); \
	    result=$(CHECKS)/unit/$$name.result; \
	    if [ -f $$result ]; then cat $$result; else echo "FAIL $$name (no result)"; fi; \
	    if grep -q '^PASS' $$result 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

unit-results: $(UNIT_RESULTS)

$(CHECKS)/unit/%.result: $(UNIT_DIR)/%.f
	@top=$*; case $$top in *_tb) ;; *) top=$${top}_tb ;; esac; \
	start=$$(date +%s%N); \
	timeout $(UNIT_TIMEOUT) $(SIMULATE) -f $< --top $$top --threads 1 --build-threads 1 \
	    --status $(CHECKS)/unit/$*.status --status-ended > $(CHECKS)/unit/$*.log 2>&1; \
	code=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	seconds=$$((tenths / 10)).$$((tenths % 10)); \
	if [ $$code -eq 0 ] && $(call run_ended,$(CHECKS)/unit/$*.status); then \
	    printf 'PASS %-24s %6s s\n' $* $$seconds > $@; \
	else \
	    printf 'FAIL %-24s %6s s, exit %s, see %s\n' $* $$seconds $$code $(CHECKS)/unit/$*.log > $@; \
	fi

# FOUR-STATE RUN
# The whole decoder from an unknown state with the kit's SRAM and cell models. The Muscari-FEC
# design review (R9) asks for 3 x D = 64704 steps after each reset. Each phase runs 125000, so that
# the first packets leave the last pass and ts_error and the counters see traffic.
XCHECK_STREAM ?= tests/cases/workload.sym
XCHECK_STEPS ?= 125000
XCHECK_TIMEOUT ?= 540
xcheck_summary = grep -E '^(stream|phase|[0-9]+ APB|XCHECK)' $(1); grep ': unknown ' $(1) | head -10; \
    grep -E '^(ERROR|FATAL)' $(1) | head -5

xcheck:
	@rm -rf $(CHECKS)/xcheck
	@mkdir -p $(CHECKS)/xcheck
	@start=$$(date +%s); \
	timeout $(XCHECK_TIMEOUT) $(SIMULATE) -f tb/xcheck/models.f $(RTL_FILES) tb/xcheck/muscari_fec_xcheck_tb.sv \
	    --top muscari_fec_xcheck_tb -G NUM_PASSES=$(NUM_PASSES) --threads $(CHECK_THREADS) \
	    --build-threads $(CHECK_THREADS) +symbols=$(XCHECK_STREAM) +steps=$(XCHECK_STEPS) \
	    --status $(CHECKS)/xcheck/status --status-ended > $(CHECKS)/xcheck/run.log 2>&1; \
	code=$$?; \
	$(call xcheck_summary,$(CHECKS)/xcheck/run.log); \
	echo "xcheck: exit $$code after $$(( $$(date +%s) - start )) s, log $(CHECKS)/xcheck/run.log"; \
	test $$code -eq 0 && $(call run_ended,$(CHECKS)/xcheck/status) && grep -q '^XCHECK PASS' $(CHECKS)/xcheck/run.log

# The same bench on a netlist, where the cell models carry an unknown through every gate and the
# RTL's if and case statements can no longer hide one
XCHECK_NETLIST ?= auto

xcheck-netlist:
	@rm -rf $(CHECKS)/xcheck_netlist
	@mkdir -p $(CHECKS)/xcheck_netlist
	@netlist=$(XCHECK_NETLIST); \
	if [ $$netlist = auto ]; then netlist=$(BUILD)/1_synth.v; fi; \
	test -f $$netlist || { echo "xcheck-netlist: no netlist $$netlist"; exit 1; }; \
	echo "xcheck-netlist: $$netlist"; \
	start=$$(date +%s); \
	timeout $(XCHECK_TIMEOUT) $(SIMULATE) -f tb/xcheck/models.f +define+XCHECK_NETLIST rtl/fec_pkg.sv rtl/fec_regs_pkg.sv \
	    $$netlist tb/xcheck/muscari_fec_xcheck_tb.sv --top muscari_fec_xcheck_tb -G NUM_PASSES=$(NUM_PASSES) \
	    -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) +symbols=$(XCHECK_STREAM) \
	    +steps=$(XCHECK_STEPS) --status $(CHECKS)/xcheck_netlist/status --status-ended \
	    > $(CHECKS)/xcheck_netlist/run.log 2>&1; \
	code=$$?; \
	$(call xcheck_summary,$(CHECKS)/xcheck_netlist/run.log); \
	echo "xcheck-netlist: exit $$code after $$(( $$(date +%s) - start )) s, log $(CHECKS)/xcheck_netlist/run.log"; \
	test $$code -eq 0 && $(call run_ended,$(CHECKS)/xcheck_netlist/status) && grep -q '^XCHECK PASS' $(CHECKS)/xcheck_netlist/run.log

# NETLISTS OF THE LAYOUT
# The placed database holds the scan chains, and the netlist written from it serves the equivalence
# check and the scan shift.
PLACED_DATABASE ?=
placed_database = $(or $(PLACED_DATABASE),$(BUILD)/3_3_placed.odb)
write_placed_netlist = test -f $(placed_database) || { echo "no placed database $(placed_database)"; exit 1; }; \
    NETLIST_DATABASE=$(placed_database) NETLIST_OUTPUT=$(1) $(LAYOUT) checks/scan_netlist.tcl > $(1).log 2>&1 \
    || { tail -20 $(1).log; exit 1; }

# Views of the flow, from its own settings
FLOW_QUERY = $(shell printf 'source flow/config.tcl\nsource flow/views.tcl\nputs [%s]\n' '$(1)' | tclsh)

# EQUIVALENCE
# EQCHECK_NETLIST picks the netlist under proof: auto takes the placed netlist, else the flow's
# synthesized one, else a synthesis of its own; own forces the last; any other value is a path.
# The checker refuses paths through a link and inputs in its working folder, so it runs in the
# resolved folder with its inputs in in/. An unknown value in the reference, such as a read past the
# end of a word, would fail the proof whatever the netlist does, so the reference's findings decide
# whether golden_x is a don't-care.
EQCHECK_NETLIST ?= auto
EQCHECK_DIR := $(CHECKS)/eqcheck
EQCHECK_BUDGET ?= 480
EQCHECK_LIBS = $(call FLOW_QUERY,corner_libs slow)
EQCHECK_TECH_LEF = $(call FLOW_QUERY,lindex [layout_lefs] 0)

equivalence:
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@test -n "$(EQCHECK_LIBS)" || { echo "eqcheck: the flow settings give no libraries"; exit 1; }
	@netlist=$(EQCHECK_NETLIST); \
	if [ $$netlist = auto ] && [ -f $(placed_database) ]; then \
	    netlist=$(EQCHECK_DIR)/in/placed.v; \
	    echo "eqcheck: netlist of $(placed_database)"; \
	    $(call write_placed_netlist,$(EQCHECK_DIR)/in/placed.v); \
	elif [ $$netlist = auto ] && [ -f $(BUILD)/1_synth.v ]; then \
	    netlist=$(BUILD)/1_synth.v; \
	elif [ $$netlist = auto ] || [ $$netlist = own ]; then \
	    netlist=$(EQCHECK_DIR)/in/synth.v; \
	    echo "eqcheck: synthesis of its own into $$netlist"; \
	    gatesyn --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBS)) --lef $(EQCHECK_TECH_LEF) \
	        --threads $(PROOF_THREADS) --same-polarity --stages $(EQCHECK_DIR)/in/stages \
	        -G NUM_PASSES=$(NUM_PASSES) -o $$netlist $(RTL_FILES) > $(EQCHECK_DIR)/synth.log 2>&1 \
	        || { tail -20 $(EQCHECK_DIR)/synth.log; exit 1; }; \
	fi; \
	test -f $$netlist || { echo "eqcheck: no netlist $$netlist"; exit 1; }; \
	echo "eqcheck: $$netlist against the RTL"; \
	python3 checks/remove_output_port.py --top $(DESIGN) --port scan_out $$netlist $(EQCHECK_DIR)/in/net.v
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_LIBS)) -G NUM_PASSES=$(NUM_PASSES) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v \
	    $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/ref.findings; then \
	    golden_x=dont_care; \
	    echo "eqcheck: the reference holds unknown values, so golden_x is dont_care:"; \
	    grep -E '^(x|undriven|full_case|parallel_case) |^warning .*simulation gives x' $(EQCHECK_DIR)/in/ref.findings | sed 's/^/    /'; \
	fi; \
	hints=""; \
	if [ -d $(EQCHECK_DIR)/in/stages ]; then hints="hints: ['in/stages']"; fi; \
	{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$(DESIGN)'"; \
	    echo "verilog_design2_top: '$(DESIGN)'"; \
	    echo "liberty_files: [$$(echo $(EQCHECK_LIBS) | sed 's/ /, /g')]"; \
	    echo "mode: replace"; \
	    echo "golden_x: $$golden_x"; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk', 'pclk']"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0, test_mode: 0}"; \
	    echo "budget_wall_s: $(EQCHECK_BUDGET)"; \
	    echo "threads: $(PROOF_THREADS)"; \
	    echo "report_json: 'report.json'"; \
	    echo "log_file: 'eqcheck.log'"; \
	    echo "$$hints"; \
	} > $(EQCHECK_DIR)/job.yaml
	@cd "$$(readlink -f $(EQCHECK_DIR))" || exit 1; \
	start=$$(date +%s); \
	timeout $$(( $(EQCHECK_BUDGET) + 60 )) $(PROVE) job.yaml > run.log 2>&1; \
	code=$$?; \
	grep -E 'Verdict|Found difference|diagnosis: points' run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400; \
	echo "eqcheck: exit $$code after $$(( $$(date +%s) - start )) s, log $(EQCHECK_DIR)/run.log"; \
	test $$code -eq 0

# PIN COMPARISON
# The pins that each pass feeds the next have no port, so a monitor that reaches into the passes
# compares them with the model's pin files. The sign-off bench may not reach inside the design, so
# the two multipass runs are repeated here with the monitor built in. A run passes only with BENCH
# PASS and a PASS pins line for each of its cases.
PIN_BENCH = tb/tb_apb_master.sv tb/tb_symbol_source.sv tb/tb_ts_scoreboard.sv tb/tb_pin_monitor.sv tb/muscari_fec_tb.sv
PIN_RUNS ?= "+test=multipass +cases=pinning_gain,erasure_s1_dvbs,erasure_s1_dss +idle=10" \
    "+test=multipass +cases=dss_pinning,erasure_r34,erasure_r4_dvbs,erasure_r4_dss"
PIN_TIMEOUT ?= 600

pins:
	@rm -rf $(CHECKS)/pins
	@mkdir -p $(CHECKS)/pins
	@status=0; index=0; \
	for run in $(PIN_RUNS); do \
	    index=$$((index + 1)); \
	    log=$(CHECKS)/pins/run$$index.log; \
	    cases=$$(echo "$$run" | sed -n 's/.*+cases=\([^ ]*\).*/\1/p' | tr ',' ' '); \
	    timeout $(PIN_TIMEOUT) $(SIMULATE) -f tb/xcheck/models.f $(RTL_FILES) $(PIN_BENCH) +define+PIN_MONITOR --top muscari_fec_tb \
	        --threads 1 --build-threads $(CHECK_THREADS) --status $(CHECKS)/pins/run$$index.status --status-ended \
	        $$run > $$log 2>&1; \
	    code=$$?; \
	    missing=; \
	    for name in $$cases; do grep -q "^PASS pins $$name:" $$log || missing="$$missing $$name"; done; \
	    if [ $$code -eq 0 ] && $(call run_ended,$(CHECKS)/pins/run$$index.status) && [ -z "$$missing" ] \
	        && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "PASS pins run $$index: $$cases"; \
	    else \
	        echo "FAIL pins run $$index: exit $$code, cases without a PASS pins line:$${missing:- none}, see $$log"; \
	        grep -E '^(ERROR|FAIL)' $$log | head -5; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# SCAN SHIFT
# Shifts a pattern through every chain of the stitched netlist in shift mode at 20 MHz. The chain
# list has one line 'CHAIN LENGTH' a chain. By default it comes from the flow's stitch report and
# the netlist from the placed database.
SCAN_NETLIST ?=
SCAN_CHAINS ?=
SCAN_CHAIN_COUNT ?= 17
SCAN_DEFINES ?=
SCAN_DIR := $(CHECKS)/scan

scan-sim:
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@netlist=$(SCAN_NETLIST); \
	if [ -z "$$netlist" ]; then \
	    netlist=$(SCAN_DIR)/netlist.v; \
	    echo "scan-sim: netlist of $(placed_database)"; \
	    $(call write_placed_netlist,$(SCAN_DIR)/netlist.v); \
	fi; \
	chains=$(SCAN_CHAINS); \
	if [ -z "$$chains" ]; then \
	    chains=$(SCAN_DIR)/chains.txt; \
	    test -f $(REPORTS)/scan_chains.rpt || { echo "scan-sim: no stitch report $(REPORTS)/scan_chains.rpt"; exit 1; }; \
	    awk '$$1 == "chain" { print $$2, $$6 }' $(REPORTS)/scan_chains.rpt > $$chains; \
	fi; \
	echo "scan-sim: $$netlist with the chains of $$chains"; \
	start=$$(date +%s); \
	timeout 540 $(SIMULATE) -f tb/scan/models.f $(SCAN_DEFINES) $$netlist tb/scan/muscari_fec_scan_tb.sv \
	    --top muscari_fec_scan_tb -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    +chains=$$chains +chain_count=$(SCAN_CHAIN_COUNT) \
	    --status $(SCAN_DIR)/status --status-ended > $(SCAN_DIR)/run.log 2>&1; \
	code=$$?; \
	grep -E '^(chain|SCAN)|chains, longest|ERROR|FATAL' $(SCAN_DIR)/run.log | head -60; \
	echo "scan-sim: exit $$code after $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/run.log"; \
	test $$code -eq 0 && $(call run_ended,$(SCAN_DIR)/status) && grep -q '^SCAN PASS' $(SCAN_DIR)/run.log

# The bench on a small stitched netlist of its own, with chains behind a clock gate and on pclk
scan-sim-toy:
	@$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory scan-sim SCAN_NETLIST=tb/scan/scan_toy.v SCAN_CHAINS=tb/scan/scan_toy_chains.txt \
	    SCAN_CHAIN_COUNT=3 SCAN_DEFINES=+define+SCAN_DUT=scan_toy

# LOAD SHARES
# The top bench's workload run with the probe beside it as a second top. The probe reads the design
# by hierarchical names, so the locked bench stays untouched.
PROBE_BENCH = tb/tb_apb_master.sv tb/tb_symbol_source.sv tb/tb_ts_scoreboard.sv tb/muscari_fec_tb.sv
PROBE_RUN ?= +test=workload

power-probe:
	@rm -rf $(CHECKS)/power_probe
	@mkdir -p $(CHECKS)/power_probe
	@timeout 600 $(SIMULATE) -f tb/xcheck/models.f $(RTL_FILES) $(PROBE_BENCH) tb/power/power_probe.sv \
	    --top muscari_fec_tb --top power_probe --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    $(PROBE_RUN) > $(CHECKS)/power_probe/run.log 2>&1; \
	code=$$?; \
	grep -E '^(BENCH|PROBE)' $(CHECKS)/power_probe/run.log; \
	echo "power-probe: exit $$code, log $(CHECKS)/power_probe/run.log"; \
	test $$code -eq 0 && grep -q '^BENCH PASS' $(CHECKS)/power_probe/run.log

# DECISION DEADLINE
# Each line of the bench list runs the top bench with the deadline monitor beside it as a second
# top, on the RTL at 7.692 ns. A run passes only with BENCH PASS and DEADLINE PASS. The run's name
# is its +cases value, or its +test value where it has none.
THRESHOLD_BENCH ?= $(if $(filter 2,$(NUM_PASSES)),tests/bench_threshold_2pass.txt,tests/bench_threshold.txt)
THRESHOLD_JOBS ?= 3
THRESHOLD_THREADS ?= 1
THRESHOLD_TIMEOUT ?= 600
THRESHOLD_PERIOD ?= 7.692
THRESHOLD_PLUSARGS ?=
THRESHOLD_DIR = $(CHECKS)/threshold
DEADLINE_BENCH = $(PROBE_BENCH) tb/deadline/rs_deadline.sv
deadline_defines = $(if $(filter 2,$(NUM_PASSES)),+define+MUSCARI_NUM_PASSES=2)
threshold_names = $(if $(filter threshold-results,$(MAKECMDGOALS)),$(shell cut -f1 $(THRESHOLD_DIR)/runs.txt))
threshold_report = grep -E '^(PASS|FAIL) (figures|passes) |^DEADLINE|^BENCH' $(1)

# One run of the list, with the log and status in $(2).log and $(2).status, exit code in $$code
deadline_run = timeout $(THRESHOLD_TIMEOUT) $(SIMULATE) -f tb/xcheck/models.f $(deadline_defines) $(RTL_FILES) \
    $(DEADLINE_BENCH) --top muscari_fec_tb --top rs_deadline --threads $(THRESHOLD_THREADS) \
    --build-threads $(THRESHOLD_THREADS) --status $(2).status --status-ended +period_ns=$(THRESHOLD_PERIOD) \
    $(1) > $(2).log 2>&1; \
    code=$$?

threshold-runs:
	@rm -rf $(THRESHOLD_DIR)
	@mkdir -p $(THRESHOLD_DIR)
	@test -s $(THRESHOLD_BENCH) || { echo "threshold-runs: no bench list $(THRESHOLD_BENCH)"; echo "0 passed, 1 failed"; exit 1; }
	@awk 'NF { name = ""; \
	        for (i = 1; i <= NF; i++) if ($$i ~ /^\+cases=/) name = substr($$i, 8); \
	        if (name == "") for (i = 1; i <= NF; i++) if ($$i ~ /^\+test=/) name = substr($$i, 7); \
	        gsub(",", "-", name); \
	        if (name == "") { print "threshold-runs: line " NR " has neither +cases nor +test" > "/dev/stderr"; exit 1 } \
	        print name "\t" $$0 }' $(THRESHOLD_BENCH) > $(THRESHOLD_DIR)/runs.txt \
	    || { echo "0 passed, 1 failed"; exit 1; }
	@repeated=$$(cut -f1 $(THRESHOLD_DIR)/runs.txt | sort | uniq -d); \
	test -z "$$repeated" || { echo "threshold-runs: names used twice:" $$repeated; echo "0 passed, 1 failed"; exit 1; }
	@echo "threshold-runs: $$(wc -l < $(THRESHOLD_DIR)/runs.txt) runs of $(THRESHOLD_BENCH), $(THRESHOLD_JOBS) at a time, passes $(NUM_PASSES)"
	@$(MAKE) -f $(TOP_MAKEFILE) --no-print-directory -k -j$(THRESHOLD_JOBS) threshold-results || true
	@passed=0; failed=0; \
	for name in $$(cut -f1 $(THRESHOLD_DIR)/runs.txt); do \
	    result=$(THRESHOLD_DIR)/$$name.result; \
	    if [ -f $$result ]; then cat $$result; else echo "FAIL $$name (no result)"; fi; \
	    if head -1 $$result 2>/dev/null | grep -q '^PASS'; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "smallest margins over the runs (byte periods, run):"; \
	cat $(THRESHOLD_DIR)/*.result 2>/dev/null | awk ' \
	    /^(PASS|FAIL) / { run = $$2 } \
	    /^    DEADLINE pass [0-9]+: [0-9]+ codewords/ { pass = $$3; sub(":", "", pass); margin = $$8; \
	        if (!(pass in low) || margin < low[pass]) { low[pass] = margin; where[pass] = run } } \
	    /first word.s fetch/ { pass = $$3; sub(":", "", pass); split($$0, part, "fetch "); split(part[2], value, " "); \
	        if (!(pass in fetch) || value[1] < fetch[pass]) { fetch[pass] = value[1]; fetch_where[pass] = run } } \
	    END { for (pass = 1; pass <= 3; pass++) if (pass in low) \
	        printf "    pass %d: %d to the limit (%s), %d to the first word'"'"'s fetch (%s)\n", pass, low[pass], where[pass], fetch[pass], fetch_where[pass] }'; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

threshold-results: $(patsubst %,$(THRESHOLD_DIR)/%.result,$(threshold_names))

$(THRESHOLD_DIR)/%.result: $(THRESHOLD_DIR)/runs.txt
	@run=$$(awk -F'\t' -v name=$* '$$1 == name { print $$2 }' $<); \
	start=$$(date +%s%N); \
	$(call deadline_run,$(THRESHOLD_PLUSARGS) $$run,$(THRESHOLD_DIR)/$*); \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	seconds=$$((tenths / 10)).$$((tenths % 10)); \
	log=$(THRESHOLD_DIR)/$*.log; \
	if [ $$code -eq 0 ] && $(call run_ended,$(THRESHOLD_DIR)/$*.status) && grep -q '^BENCH PASS' $$log \
	    && ! grep -q '^BENCH FAIL' $$log && grep -q '^DEADLINE PASS' $$log; then \
	    printf 'PASS %-28s %7s s\n' $* $$seconds > $@; \
	else \
	    printf 'FAIL %-28s %7s s, exit %s, see %s\n' $* $$seconds $$code $$log > $@; \
	    grep -E '^(ERROR|FATAL)' $$log | head -5 | sed 's/^/    /' >> $@; \
	fi; \
	$(call threshold_report,$$log) | sed 's/^/    /' >> $@

# The first run of the list with a limit below what it needs. It passes only if the bench passes
# and the monitor fails on a late decision and on nothing else.
THRESHOLD_BAD_LIMIT ?= 1

threshold-runs-bad:
	@rm -rf $(THRESHOLD_DIR)_bad
	@mkdir -p $(THRESHOLD_DIR)_bad
	@test -s $(THRESHOLD_BENCH) || { echo "threshold-runs-bad: no bench list $(THRESHOLD_BENCH)"; exit 1; }
	@run=$$(awk 'NF { print; exit }' $(THRESHOLD_BENCH)); \
	echo "threshold-runs-bad: $$run +deadline_bytes=$(THRESHOLD_BAD_LIMIT)"; \
	start=$$(date +%s); \
	$(call deadline_run,+deadline_bytes=$(THRESHOLD_BAD_LIMIT) $$run,$(THRESHOLD_DIR)_bad/run); \
	log=$(THRESHOLD_DIR)_bad/run.log; \
	$(call threshold_report,$$log); \
	grep -E '^(ERROR|FATAL)' $$log | head -5; \
	late=$$(grep -cE 'DEADLINE [0-9.]+ ns: pass [0-9]+: codeword [0-9]+ (decided [0-9]+ byte periods after its last byte, limit|has no decision)' $$log); \
	other=$$(grep -E '^(ERROR|FATAL)' $$log | grep -cvE 'DEADLINE [0-9.]+ ns: pass [0-9]+: codeword [0-9]+ (decided [0-9]+ byte periods after its last byte, limit|has no decision)'); \
	echo "threshold-runs-bad: exit $$code after $$(( $$(date +%s) - start )) s, $$late late decisions, $$other other faults, log $$log"; \
	if [ $$code -ne 0 ] && $(call run_ended,$(THRESHOLD_DIR)_bad/run.status) && grep -q '^BENCH PASS' $$log \
	    && grep -q '^DEADLINE FAIL' $$log && [ $$late -gt 0 ] && [ $$other -eq 0 ]; then \
	    echo "threshold-runs-bad: PASS, the monitor failed the run on its late decisions alone"; \
	else \
	    echo "threshold-runs-bad: FAIL, the run must end with BENCH PASS, DEADLINE FAIL, late decisions and no other fault"; \
	    exit 1; \
	fi
