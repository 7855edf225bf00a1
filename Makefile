include tools/tools.mk

DESIGN := muscari_fec
NUM_PASSES ?= 3

# CONFIGURATIONS
# GRADE = 130 is the released block (muscari_fec, with its ECO revision muscari_fec_eco); GRADE = 150
# is the 150 MHz grade (muscari_fec_150); NUM_PASSES = 2 is the two-pass derivative
# (muscari_fec_2pass) at 130 MHz on an outline of its own. Each is built from the same RTL and SDC in
# a folder of its own. The SDC takes the period and the limits that follow it as variables from the
# environment (see the head of constraints/func.sdc); each configuration's flow settings are a file
# of their own (CONFIG_FLOW). The grade and the derivative take half the machine each, so that they
# run beside the 130 MHz block.
GRADE ?= 130
ifeq ($(NUM_PASSES),2)
ifneq ($(GRADE),130)
$(error the two-pass derivative is built at GRADE = 130 only)
endif
VARIANT := $(DESIGN)_2pass
export MUSCARI_HOLD_UNCERTAINTY := 0.06
export MUSCARI_MAX_TRANSITION := 1.0
export FLOW_PASSES := 2
GRADE_SETTINGS := MUSCARI_HOLD_UNCERTAINTY=0.06 MUSCARI_MAX_TRANSITION=1.0 FLOW_PASSES=2
CONFIG_FLOW := flow/passes_2.tcl
DESIGN_SETTINGS := --define MUSCARI_NUM_PASSES=2 --bench tests/bench_2pass.txt
DESIGN_INPUTS := tests/bench_2pass.txt
EXTRA_BENCHES = $(BUILD)/muscari_fec_crossing_tb.sv
FLOW_THREADS := 4
DECAP_DEMAND := flow/decap_demand_2pass.csv
DECAP_FREQUENCY := 130e6
DECAP_DROOP := 0.095
else ifneq ($(NUM_PASSES),3)
$(error NUM_PASSES must be 3, or 2 for the two-pass derivative, not $(NUM_PASSES))
else ifeq ($(GRADE),130)
VARIANT := $(DESIGN)
GRADE_SETTINGS :=
CONFIG_FLOW :=
DECAP_DEMAND := flow/decap_demand.csv
DECAP_FREQUENCY := 130e6
DECAP_DROOP := 0.054
else ifeq ($(GRADE),150)
VARIANT := $(DESIGN)_150
export MUSCARI_CLK_PERIOD := 6.667
export MUSCARI_HOLD_UNCERTAINTY := 0.06
export MUSCARI_MAX_TRANSITION := 1.0
export MUSCARI_MAX_DELAY := 6.4
export FLOW_GRADE := 150
GRADE_SETTINGS := MUSCARI_CLK_PERIOD=6.667 MUSCARI_HOLD_UNCERTAINTY=0.06 MUSCARI_MAX_TRANSITION=1.0 \
    MUSCARI_MAX_DELAY=6.4 FLOW_GRADE=150
CONFIG_FLOW := flow/grade_150.tcl
DESIGN_SETTINGS := --period 6.667
FLOW_THREADS := 4
DECAP_DEMAND := flow/decap_demand_150.csv
DECAP_FREQUENCY := 150e6
DECAP_DROOP := 0.036
else
$(error GRADE must be 130 or 150, not $(GRADE))
endif
BASE_CONFIG := $(if $(CONFIG_FLOW),,base)

# The sign-off command runs the testbench at the first clock's period of the design file, and
# simulates the RTL with the design file's defines and bench runs. The grade and the derivative
# therefore read a copy of design.json with their own period, pass count and runs, written into
# their build folders.
BUILD ?= build/$(VARIANT)
CHECKS := $(if $(BASE_CONFIG),build/checks,$(BUILD)/checks)
SIGNOFF_DESIGN := $(if $(BASE_CONFIG),design.json,$(BUILD)/design.json)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
FLOW_SETUP := flow/config.tcl flow/views.tcl flow/parasitics.tcl flow/extract.tcl flow/setup.tcl constraints/func.sdc \
    $(CONFIG_FLOW)

.PHONY: synth floorplan place early picture check-floorplan clean-flow function signoff signoff-steps ci FORCE
FORCE:

# CONTENT STAMPS
# Each stage keeps a hash of the content of its inputs, and the previous stage's stamp is one of
# them. A stamp is rewritten only when the hash changes, so a fresh checkout with new file dates
# redoes nothing, and any change of content redoes its stage and all after it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1) $(GRADE_SETTINGS))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage script reads its input (argument 2) and writes its own database (argument 3), with a log
# and reports.
define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	FLOW_THREADS=$(FLOW_THREADS) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_SDC=constraints/func.sdc \
	FLOW_REPORTS=$(REPORTS) FLOW_DEF=$(BUILD)/3_placed.def \
	$(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth: $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/config.tcl flow/views.tcl constraints/func.sdc $(CONFIG_FLOW) FORCE
	$(call stamp,NUM_PASSES=$(NUM_PASSES))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMETERS="NUM_PASSES=$(NUM_PASSES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS) \
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@$(SYNTHESIS_SUMMARY) $(LOGS)/synth.log

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: $(BUILD)/2_3_grid.odb

$(STAMPS)/floorplan: $(FLOW_SETUP) flow/floorplan.tcl $(STAMPS)/synth FORCE
	$(call stamp)
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan $(BUILD)/1_synth.v
	$(call layout_stage,floorplan,$(BUILD)/1_synth.v,$(BUILD)/2_1_floorplan.odb)

$(STAMPS)/scan_replace: $(FLOW_SETUP) flow/scan_replace.tcl $(STAMPS)/floorplan FORCE
	$(call stamp)
$(BUILD)/2_2_scan.odb: $(STAMPS)/scan_replace $(BUILD)/2_1_floorplan.odb
	$(call layout_stage,scan_replace,$(BUILD)/2_1_floorplan.odb,$(BUILD)/2_2_scan.odb)

$(STAMPS)/grid: $(FLOW_SETUP) flow/grid.tcl $(STAMPS)/scan_replace FORCE
	$(call stamp)
$(BUILD)/2_3_grid.odb: $(STAMPS)/grid $(BUILD)/2_2_scan.odb
	$(call layout_stage,grid,$(BUILD)/2_2_scan.odb,$(BUILD)/2_3_grid.odb)

# PLACEMENT, SPARE CELLS AND SCAN CHAINS
place: $(BUILD)/3_placed.def

$(STAMPS)/global_place: $(FLOW_SETUP) flow/global_place.tcl $(STAMPS)/grid FORCE
	$(call stamp)
$(BUILD)/3_1_global.odb: $(STAMPS)/global_place $(BUILD)/2_3_grid.odb
	$(call layout_stage,global_place,$(BUILD)/2_3_grid.odb,$(BUILD)/3_1_global.odb)

$(STAMPS)/spares: $(FLOW_SETUP) flow/spares.tcl $(STAMPS)/global_place FORCE
	$(call stamp)
$(BUILD)/3_1_spares.odb: $(STAMPS)/spares $(BUILD)/3_1_global.odb
	$(call layout_stage,spares,$(BUILD)/3_1_global.odb,$(BUILD)/3_1_spares.odb)

$(STAMPS)/scan_stitch: $(FLOW_SETUP) flow/scan_stitch.tcl $(STAMPS)/spares FORCE
	$(call stamp)
$(BUILD)/3_2_stitch.odb: $(STAMPS)/scan_stitch $(BUILD)/3_1_spares.odb
	$(call layout_stage,scan_stitch,$(BUILD)/3_1_spares.odb,$(BUILD)/3_2_stitch.odb)

$(STAMPS)/detail_place: $(FLOW_SETUP) flow/detail_place.tcl $(STAMPS)/scan_stitch FORCE
	$(call stamp)
$(BUILD)/3_3_placed.odb $(BUILD)/3_placed.def &: $(STAMPS)/detail_place $(BUILD)/3_2_stitch.odb
	$(call layout_stage,detail_place,$(BUILD)/3_2_stitch.odb,$(BUILD)/3_3_placed.odb)

# DESIGN FILE OF THE GRADE AND THE DERIVATIVE
$(BUILD)/design.json: design.json flow/design_file.py $(DESIGN_INPUTS) $(EXTRA_BENCHES) FORCE
	@mkdir -p $(@D)
	python3 flow/design_file.py design.json $(DESIGN_SETTINGS) --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The derivative's reset crossing bench (its sign-off configuration's extra bench)
$(BUILD)/muscari_fec_crossing_tb.sv: tb/muscari_fec_tb.sv tb/two_pass_crossing.py FORCE
	@mkdir -p $(@D)
	python3 tb/two_pass_crossing.py tb/muscari_fec_tb.sv --output $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FUNCTION
# The sign-off command's lock, design and bench checks on the RTL.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function: $(SIGNOFF_DESIGN)
	signoff run signoff/$(VARIANT).toml --only $(FUNCTION_CHECKS) --out build/signoff/$(VARIANT).function -j $(FLOW_THREADS)

# SIGN-OFF
# Every revision from its sources: the 130 MHz base and then its ECO, and beside them the 150 MHz
# grade and the two-pass derivative, each layout with the project's own checks and the sign-off
# command's whole run. A failed
# step does not stop the later ones. The whole sign-off runs take most of the machine's memory, so
# they take a lock and run one at a time; the other steps go on beside them. The pin comparison runs
# the RTL alone and runs once.
SIGNOFF_BASE_STEPS = pins gds check-floorplan check-clock-tree check-layout xcheck-netlist \
    "equivalence PLACED_DATABASE=$(BUILD)/6_final.odb" "scan-sim PLACED_DATABASE=$(BUILD)/6_final.odb" signoff-run \
    check-register-spread check-current-density check-current-density-bad
SIGNOFF_ECO_STEPS = eco-gds check-eco check-eco-bad eco-equivalence \
    "scan-sim PLACED_DATABASE=$(ECO_BUILD)/7_eco.odb CHECKS=$(ECO_BUILD)/checks" eco-signoff-run \
    check-eco-correlation check-eco-correlation-bad \
    "check-current-density CURRENT_RUN=$(ECO_SIGNOFF_OUT) CURRENT_DEF=$(ECO_BUILD)/7_eco.def CURRENT_REPORT=$(ECO_REPORTS)/current_density.rpt"
SIGNOFF_GRADE_STEPS = $(filter-out pins,$(SIGNOFF_BASE_STEPS))
SIGNOFF_STEPS = $(if $(BASE_CONFIG),$(SIGNOFF_BASE_STEPS) $(SIGNOFF_ECO_STEPS),$(SIGNOFF_GRADE_STEPS))
SIGNOFF_LOCK = build/signoff.lock
SIGNOFF_THREADS ?= 8

signoff:
	@mkdir -p build
	@rm -f build/signoff_130.status build/signoff_150.status build/signoff_2pass.status
	@( $(MAKE) --no-print-directory GRADE=130 signoff-steps; echo $$? > build/signoff_130.status ) 2>&1 \
	    | sed -u 's/^/[130] /' & \
	( $(MAKE) --no-print-directory GRADE=150 signoff-steps; echo $$? > build/signoff_150.status ) 2>&1 \
	    | sed -u 's/^/[150] /' & \
	( $(MAKE) --no-print-directory NUM_PASSES=2 signoff-steps; echo $$? > build/signoff_2pass.status ) 2>&1 \
	    | sed -u 's/^/[2pass] /' & \
	wait; \
	status=0; \
	for configuration in 130 150 2pass; do \
	    code=$$(cat build/signoff_$$configuration.status 2>/dev/null || echo missing); \
	    echo "signoff: $$configuration steps exit $$code"; \
	    [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

signoff-steps:
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: make $$step"; \
	    $(MAKE) --no-print-directory $$step || { status=1; echo "signoff: $$step FAILED"; }; \
	done; \
	exit $$status

# LANDING CHECKS
ci:
	bash checks/ci.sh

# EARLY SIGN-OFF
# Constraints and taps of the placed layout, in every mode and corner.
early: $(BUILD)/3_placed.def $(SIGNOFF_DESIGN)
	signoff run signoff/$(VARIANT).toml --early $(BUILD)/3_placed.def --out build/signoff/$(VARIANT).early -j $(FLOW_THREADS)

# PICTURE
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/3_placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/3_placed.def FLOW_IMAGE=$@ \
	openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
# The base and the derivative keep the released pin order along each edge. The 150 MHz grade was
# released with the pin placer's own order and keeps it.
PIN_ORDER_CHECK := $(if $(filter 150,$(GRADE)),,--pin-order flow/released_pin_order.csv)

check-floorplan: $(BUILD)/3_placed.def
	python3 checks/floorplan.py --def $(BUILD)/3_placed.def --config flow/config.tcl --floorplan-report $(REPORTS)/floorplan.rpt \
	    $(PIN_ORDER_CHECK)

clean-flow:
	rm -rf $(BUILD)

include route.mk
include eco.mk
include handoff.mk
include drc.mk
include tools/verify.mk
include tools/lock.mk
include tools/lock_cases.mk
