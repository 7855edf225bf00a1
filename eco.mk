.PHONY: eco eco-gds check-eco check-eco-bad check-eco-correlation check-eco-correlation-bad eco-equivalence eco-early \
    eco-layout-signoff eco-signoff-run

ECO_BASE ?= build/muscari_fec
ECO_BUILD ?= build/muscari_fec_eco
ECO_THREADS ?= $(FLOW_THREADS)
ECO_SIGNOFF_OUT ?= build/signoff/muscari_fec_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_SDC := constraints/eco/func.sdc constraints/eco/shift.sdc
ECO_HOLD_ENDPOINTS := $(ECO_REPORTS)/eco_endpoints_func_fast_1p32V_m40C.tsv
ECO_SETUP_ENDPOINTS := $(ECO_REPORTS)/eco_endpoints_func_slow_1p08V_125C.tsv
ECO_OUTPUTS := $(ECO_BUILD)/7_eco.odb $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v $(ECO_BUILD)/7_eco.views \
    $(ECO_BUILD)/7_eco_slow.spef $(ECO_BUILD)/7_eco_fast.spef $(ECO_HOLD_ENDPOINTS) $(ECO_SETUP_ENDPOINTS)

# ECO STAGE
# The stage reads the routed base and writes its own database, DEF, netlist, views and one SPEF a
# corner. The thread count is part of the stamp, because the router's result follows it.
eco: $(ECO_BUILD)/7_eco.def

$(ECO_STAMPS)/eco: flow/config.tcl flow/views.tcl flow/parasitics.tcl flow/extract.tcl flow/setup.tcl flow/eco.tcl $(ECO_SDC) \
    $(ECO_TIMER_HOOK) $(ECO_BASE)/6_final.odb FORCE
	$(call stamp,threads=$(ECO_THREADS))

$(ECO_OUTPUTS) &: $(ECO_STAMPS)/eco
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	FLOW_THREADS=$(ECO_THREADS) FLOW_INPUT=$(ECO_BASE)/6_final.odb FLOW_OUTPUT=$(ECO_BUILD)/7_eco.odb \
	FLOW_SDC=constraints/eco/func.sdc FLOW_SHIFT_SDC=constraints/eco/shift.sdc FLOW_REPORTS=$(ECO_REPORTS) \
	FLOW_TIMER_HOOK=$(ECO_TIMER_HOOK) $(LAYOUT) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || { tail -30 $(ECO_LOGS)/eco.log; exit 1; }
	@sed -n '3,$$p' $(ECO_REPORTS)/eco.rpt

# GDS
eco-gds: $(ECO_BUILD)/7_eco.gds

$(ECO_STAMPS)/eco_gds: flow/gds.py $(ECO_STAMPS)/eco FORCE
	$(call stamp)

$(ECO_BUILD)/7_eco.gds: $(ECO_STAMPS)/eco_gds $(ECO_BUILD)/7_eco.def
	python3 flow/gds.py --def $(ECO_BUILD)/7_eco.def --views $(ECO_BUILD)/7_eco.views --top $(DESIGN) \
	--out $@ > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

# ECO TARGETS
# The ECO's constraints must stay the base's but for the hold uncertainty and the transition limit.
# Added and moved instances, hold-buffer area, macros and clock tree against the base's DEF, and the
# worst setup slack of each mode and corner, one session each. A setup session that fails leaves no
# report, which the target check counts as a failure.
ECO_LEFS = $(call FLOW_QUERY,layout_lefs)
ECO_SETUP_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_CHECKS)/targets/setup_$(mode)_$(corner).rpt))
eco_scene = $(word $(1),$(subst _, ,$*))

$(ECO_CHECKS)/targets/setup_%.rpt: $(ECO_BUILD)/7_eco.odb checks/eco_setup.tcl $(ECO_SDC) $(ECO_TIMER_HOOK)
	@mkdir -p $(@D)
	@rm -f $@
	-@CHECK_DATABASE=$< CHECK_SDC=constraints/eco/$(call eco_scene,1).sdc CHECK_CORNER=$(call eco_scene,2) \
	CHECK_SPEF=$(ECO_BUILD)/7_eco_$(call eco_scene,2).spef CHECK_REPORT=$@ CHECK_TIMER_HOOK=$(ECO_TIMER_HOOK) \
	$(LAYOUT) checks/eco_setup.tcl > $(@:.rpt=.log) 2>&1

check-eco: $(ECO_OUTPUTS) $(ECO_SETUP_REPORTS)
	python3 checks/eco_sdc.py --pair constraints/func.sdc constraints/eco/func.sdc \
	--pair constraints/shift.sdc constraints/eco/shift.sdc
	python3 checks/eco_targets.py --base-def $(ECO_BASE)/6_final.def --eco-def $(ECO_BUILD)/7_eco.def \
	--lef $(ECO_LEFS) --setup-report $(ECO_SETUP_REPORTS) --report $(ECO_REPORTS)/eco_targets.rpt

# Bad copies of the ECO's layout and setup reports, each of which the target check must fail: a macro
# moved, a clock buffer resized, 4% of the cells moved, hold cells over 2% of the area, a negative
# and a missing setup report.
check-eco-bad: $(ECO_OUTPUTS) $(ECO_SETUP_REPORTS)
	python3 checks/eco_bad_inputs.py --base-def $(ECO_BASE)/6_final.def --eco-def $(ECO_BUILD)/7_eco.def \
	--lef $(ECO_LEFS) --setup-report $(ECO_SETUP_REPORTS) --work $(ECO_CHECKS)/bad

# EQUIVALENCE
# The netlist of the ECO's database against the frozen RTL, by the project's own target.
eco-equivalence: $(ECO_BUILD)/7_eco.odb
	$(MAKE) --no-print-directory equivalence PLACED_DATABASE=$(ECO_BUILD)/7_eco.odb BUILD=$(ECO_BUILD) \
	CHECKS=$(ECO_CHECKS) PROOF_THREADS=$(ECO_THREADS)

# CORRELATION
# The ECO's own timer against sign-off's on the worst endpoints: hold at the fast corner, setup at
# the slow one, in the func mode of the ECO's sign-off run.
ECO_CORRELATION_TIMING ?= $(ECO_SIGNOFF_OUT)/timing
check-eco-correlation: $(ECO_OUTPUTS)
	python3 checks/eco_correlation.py --signoff-timing $(ECO_CORRELATION_TIMING) --eco-hold $(ECO_HOLD_ENDPOINTS) \
	--eco-setup $(ECO_SETUP_ENDPOINTS) --count 20 --tolerance-ns 0.020 --report $(ECO_REPORTS)/eco_correlation.rpt

# A shifted endpoint, a missing one and an unparsed line, each of which the comparison must fail.
check-eco-correlation-bad: $(ECO_OUTPUTS)
	python3 checks/eco_correlation_bad.py --signoff-timing $(ECO_CORRELATION_TIMING) --eco-hold $(ECO_HOLD_ENDPOINTS) \
	--eco-setup $(ECO_SETUP_ENDPOINTS) --work $(ECO_CHECKS)/correlation_bad

# SIGN-OFF
# Constraints and taps first, then the layout groups of the landing checks, then the whole run.
eco-early: $(ECO_BUILD)/7_eco.def
	signoff run signoff/muscari_fec_eco.toml -D eco=$(ECO_BUILD) -D base=$(ECO_BASE) --early $(ECO_BUILD)/7_eco.def \
	--out $(ECO_SIGNOFF_OUT).early -j $(ECO_THREADS)

eco-layout-signoff: $(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v
	signoff run signoff/muscari_fec_eco.toml -D eco=$(ECO_BUILD) -D base=$(ECO_BASE) --only $(LAYOUT_CHECKS) \
	--out $(ECO_SIGNOFF_OUT).layout -j $(ECO_THREADS)

eco-signoff-run: $(ECO_BUILD)/7_eco.gds
	@mkdir -p build
	flock $(SIGNOFF_LOCK) signoff run signoff/muscari_fec_eco.toml -D eco=$(ECO_BUILD) -D base=$(ECO_BASE) \
	--out $(ECO_SIGNOFF_OUT) -j $(ECO_THREADS) $(SIGNOFF_FLAGS)
