.PHONY: threshold-power threshold-grid cts route finish gds signoff-run signoff-timing check-clock-tree check-layout layout-signoff check-register-spread droop-margin \
    decap-plan check-current-density check-current-density-bad

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

$(STAMPS)/cts: $(FLOW_SETUP) flow/cts.tcl $(STAMPS)/detail_place FORCE
	$(call stamp)
$(BUILD)/4_cts.odb: $(STAMPS)/cts $(BUILD)/3_3_placed.odb
	$(call layout_stage,cts,$(BUILD)/3_3_placed.odb,$@)

# ROUTING
# Global routing with its repairs and antenna diodes, then the decaps, then detailed routing. The
# global stage stops with an error when overflow or timing says that detailed routing would not
# close, and keeps that layout as 5_1_groute.odb.rejected.
route: $(BUILD)/5_2_route.odb

$(STAMPS)/route: $(FLOW_SETUP) flow/route.tcl $(STAMPS)/cts FORCE
	$(call stamp)
$(BUILD)/5_1_groute.odb: $(STAMPS)/route $(BUILD)/4_cts.odb
	$(call layout_stage,route,$(BUILD)/4_cts.odb,$@)

$(STAMPS)/decap: $(FLOW_SETUP) flow/decap.tcl $(DECAP_DEMAND) $(STAMPS)/route FORCE
	$(call stamp)
$(BUILD)/5_1_decap.odb: $(STAMPS)/decap $(BUILD)/5_1_groute.odb
	$(call layout_stage,decap,$(BUILD)/5_1_groute.odb,$@)

$(STAMPS)/detail_route: $(FLOW_SETUP) flow/detail_route.tcl $(STAMPS)/decap FORCE
	$(call stamp)
$(BUILD)/5_2_route.odb: $(STAMPS)/detail_route $(BUILD)/5_1_decap.odb
	$(call layout_stage,detail_route,$(BUILD)/5_1_decap.odb,$@)

# FILL AND FINAL LAYOUT
finish: $(BUILD)/6_final.def

$(STAMPS)/finish: $(FLOW_SETUP) flow/finish.tcl $(STAMPS)/detail_route FORCE
	$(call stamp)
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef $(BUILD)/6_final.views &: $(STAMPS)/finish $(BUILD)/5_2_route.odb
	$(call layout_stage,finish,$(BUILD)/5_2_route.odb,$(BUILD)/6_final.odb)

# GDS
gds: $(BUILD)/6_final.gds

$(STAMPS)/gds: flow/gds.py $(STAMPS)/finish FORCE
	$(call stamp)
$(BUILD)/6_final.gds: $(STAMPS)/gds $(BUILD)/6_final.def
	python3 flow/gds.py --def $(BUILD)/6_final.def --views $(BUILD)/6_final.views --top $(DESIGN) \
	--out $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# ROUTED PICTURE
$(BUILD)/routed.png: $(BUILD)/6_final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/6_final.def FLOW_IMAGE=$@ \
	openroad -exit -no_init flow/route_picture.tcl > $(LOGS)/route_picture.log 2>&1 || { tail -20 $(LOGS)/route_picture.log; exit 1; }

# The small picture at the head of the README.
$(BUILD)/routed_small.png: $(BUILD)/6_final.def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(BUILD)/6_final.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=640 \
	openroad -exit -no_init flow/route_picture.tcl > $(LOGS)/route_picture_small.log 2>&1 || { tail -20 $(LOGS)/route_picture_small.log; exit 1; }

# LAYOUT CHECKS
# Insertion delay at the slow corner after the tree and on the extracted final layout, clock slew in
# every mode and corner, hold-buffer area, and the room that the ECO needs.
CLOCK_INSERTION_LIMIT := 3.0
HOLD_BUFFER_LIMIT_PCT := 2.0
CHECK_CORNERS := slow fast
CHECK_MODES := func shift
CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

check-clock-tree: $(BUILD)/4_cts.odb
	@mkdir -p $(LOGS) $(REPORTS)
	CHECK_DATABASE=$< CHECK_SDC=constraints/func.sdc CHECK_CORNER=slow \
	CHECK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CHECK_REPORT=$(REPORTS)/clock_insertion_cts.rpt \
	$(LAYOUT) checks/clock_insertion.tcl > $(LOGS)/clock_insertion_cts.log 2>&1 \
	|| { tail -20 $(REPORTS)/clock_insertion_cts.rpt $(LOGS)/clock_insertion_cts.log; exit 1; }
	@sed -n '/^clock /,/^$$/p' $(REPORTS)/clock_insertion_cts.rpt

check-layout: $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef $(BUILD)/6_final.def
	@mkdir -p $(LOGS) $(REPORTS)
	@status=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    limit=; [ $$corner = slow ] && limit=$(CLOCK_INSERTION_LIMIT); \
	    CHECK_DATABASE=$(BUILD)/6_final.odb CHECK_SDC=constraints/$$mode.sdc CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(BUILD)/6_final_$$corner.spef CHECK_INSERTION_LIMIT=$$limit \
	    CHECK_REPORT=$(REPORTS)/clock_insertion_$${mode}_$$corner.rpt \
	    $(LAYOUT) checks/clock_insertion.tcl > $(LOGS)/clock_insertion_$${mode}_$$corner.log 2>&1 || status=1; \
	    tail -1 $(REPORTS)/clock_insertion_$${mode}_$$corner.rpt | sed "s/^/clock_insertion $$mode $$corner: /"; \
	done; done; \
	for corner in $(CHECK_CORNERS); do \
	    CHECK_DATABASE=$(BUILD)/6_final.odb CHECK_SDC=constraints/func.sdc CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(BUILD)/6_final_$$corner.spef CHECK_REPORT=$(REPORTS)/eco_margin_$$corner.rpt \
	    $(LAYOUT) checks/eco_margin.tcl > $(LOGS)/eco_margin_$$corner.log 2>&1 || status=1; \
	    tail -1 $(REPORTS)/eco_margin_$$corner.rpt | sed "s/^/eco_margin $$corner: /"; \
	done; \
	python3 checks/hold_buffers.py --def $(BUILD)/6_final.def --lef $(CELL_LEFS) \
	    --limit-pct $(HOLD_BUFFER_LIMIT_PCT) --report $(REPORTS)/hold_buffers.rpt || status=1; \
	exit $$status

# SIGN-OFF
# The whole run takes most of an hour; the timing groups alone serve between layouts. SIGNOFF_FLAGS
# passes --record on the run whose figures runs/signoff.csv is to keep.
SIGNOFF_FLAGS ?=
signoff-run: $(BUILD)/6_final.gds $(SIGNOFF_DESIGN)
	@mkdir -p build
	flock $(SIGNOFF_LOCK) signoff run signoff/$(VARIANT).toml -D layout=$(BUILD)/6_final.def --out build/signoff/$(VARIANT) \
	-j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-timing: $(BUILD)/6_final.def $(SIGNOFF_DESIGN)
	signoff run signoff/$(VARIANT).toml -D layout=$(BUILD)/6_final.def --only slack,electrical \
	--out build/signoff/$(VARIANT).timing -j $(FLOW_THREADS)

# Placement, grid, routing and timing of the routed layout, judged by the sign-off command; the
# landing checks run this on every change.
LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions
layout-signoff: $(BUILD)/6_final.def $(SIGNOFF_DESIGN)
	signoff run signoff/$(VARIANT).toml -D layout=$(BUILD)/6_final.def --only $(LAYOUT_CHECKS) \
	--out build/signoff/$(VARIANT).layout -j $(FLOW_THREADS)

# DROOP MARGIN
# Worst setup slack at the slow corner with every data cell slowed by each share, for the decap
# plan's droop budget (specification, Decoupling capacitance).
DROOP_SHARES ?= 0 0.02 0.04 0.06 0.08 0.10 0.124 0.24

droop-margin: $(BUILD)/6_final.odb $(BUILD)/6_final_slow.spef
	@mkdir -p $(LOGS) $(REPORTS)
	CHECK_DATABASE=$(BUILD)/6_final.odb CHECK_SDC=constraints/func.sdc CHECK_SPEF=$(BUILD)/6_final_slow.spef \
	CHECK_SHARES="$(DROOP_SHARES)" CHECK_REPORT=$(REPORTS)/droop_margin.rpt \
	$(LAYOUT) checks/droop_derate.tcl > $(LOGS)/droop_margin.log 2>&1 || { tail -20 $(LOGS)/droop_margin.log; exit 1; }
	@cat $(REPORTS)/droop_margin.rpt

# REGISTER ARRIVAL SPREAD
# The latest less the earliest clk register clock arrival at the slow corner, in sign-off's own
# timing tables of both modes, against release 1.0's spread.
REGISTER_SPREAD_LIMIT := 0.287
SPREAD_RUN ?= build/signoff/$(VARIANT)

check-register-spread:
	python3 checks/register_spread.py $(SPREAD_RUN)/timing/func/slow_1p08V_125C/sta.tsv \
	    $(SPREAD_RUN)/timing/shift/slow_1p08V_125C/sta.tsv --limit $(REGISTER_SPREAD_LIMIT)

# DECAP PLAN
# The plan's demand table is generated from a routed build and its sign-off run, whose power check
# leaves each instance's power at the workload; the table is committed, so that the flow reads it
# without a sign-off run of its own.
# Each grade has a table of its own, at its clock and with its own droop budget (DECAP_DEMAND and
# the rest are set with the grade in the Makefile).
DECAP_PLAN_BUILD ?= $(BUILD)
DECAP_PLAN_SIGNOFF ?= build/signoff/$(VARIANT)
DECAP_PLAN_SOURCE ?= release 1.2
DECAP_LEFS = $(CELL_LEFS) $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef)

decap-plan:
	@mkdir -p $(LOGS)
	FLOW_INPUT=$(DECAP_PLAN_BUILD)/3_1_global.odb FLOW_OUTPUT=$(LOGS)/regions.txt $(LAYOUT) flow/regions.tcl \
	    > $(LOGS)/regions.log 2>&1 || { tail -20 $(LOGS)/regions.log; exit 1; }
	python3 flow/decap_plan.py --instances $(DECAP_PLAN_SIGNOFF)/power/instances.tsv \
	    --def $(DECAP_PLAN_BUILD)/6_final.def $(foreach lef,$(DECAP_LEFS),--lef $(lef)) \
	    --regions $(LOGS)/regions.txt --frequency $(DECAP_FREQUENCY) --droop $(DECAP_DROOP) \
	    --source "$(DECAP_PLAN_SOURCE)" --output $(DECAP_DEMAND)

# DECAP PICTURE
$(BUILD)/decaps.png: $(BUILD)/6_final.def flow/decap_picture.py
	python3 flow/decap_picture.py --def $(BUILD)/6_final.def --tiles $(REPORTS)/decap_tiles.tsv \
	    --lef $(DECAP_LEFS) --out $@

# GRID CURRENT DENSITY
# Every wire segment and via of VDD and VSS in the sign-off run's current reports, at the workload's
# power, against the technology LEF's average current limits.
CURRENT_RUN ?= build/signoff/$(VARIANT)
CURRENT_DEF ?= $(BUILD)/6_final.def
CURRENT_REPORT ?= $(REPORTS)/current_density.rpt
CURRENT_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(DECAP_LEFS)

check-current-density:
	@mkdir -p $(dir $(CURRENT_REPORT))
	python3 checks/current_density.py --ir-dir $(CURRENT_RUN)/ir --def $(CURRENT_DEF) \
	    $(addprefix --lef ,$(CURRENT_LEFS)) --nets VDD VSS --report $(CURRENT_REPORT)

check-current-density-bad:
	@mkdir -p $(BUILD)
	python3 checks/current_density_bad.py --ir-dir $(CURRENT_RUN)/ir --def $(CURRENT_DEF) \
	    $(addprefix --lef ,$(CURRENT_LEFS)) --nets VDD VSS --work $(BUILD)

# POWER AT THE THRESHOLD STREAMS
# Sign-off's power and drop checks on a routed layout with the activity of a stream at the
# acquisition threshold in place of the workload's, its power by class against the workload's
# sign-off run, and the grid's current density and the decap plan at that activity. The power window
# runs from ACTIVITY_FROM_STEP, where every active pass decodes, to ACTIVITY_TO_STEP, the stream's
# end, at one step a clock. The derivative runs each stream's two-pass twin.
ACTIVITY_CONFIG ?= $(VARIANT)
ACTIVITY_STREAM ?= threshold_r12
ACTIVITY_CASE = $(ACTIVITY_STREAM)$(if $(filter 2,$(NUM_PASSES)),_2pass)
ACTIVITY_WORKLOAD ?= +test=multipass +cases=$(ACTIVITY_CASE)
ACTIVITY_CORNER ?= typ_1p20V_25C
ACTIVITY_FROM_STEP ?= 0
ACTIVITY_TO_STEP ?= 0
ACTIVITY_LAYOUT ?= $(BUILD)/6_final.def
ACTIVITY_NAME = $(ACTIVITY_CONFIG).$(ACTIVITY_STREAM).$(ACTIVITY_CORNER)
ACTIVITY_OUT = build/activity/$(ACTIVITY_NAME)
ACTIVITY_CHECKS ?= power,ir
ACTIVITY_THREADS ?= 4
ACTIVITY_REFERENCE ?= build/signoff/$(ACTIVITY_CONFIG)
ACTIVITY_TILES ?= $(REPORTS)/decap_tiles.tsv
ACTIVITY_LEFS = $(foreach lef,$(DECAP_LEFS),--lef $(lef))

threshold-power: $(SIGNOFF_DESIGN)
	@test -f $(ACTIVITY_LAYOUT) || { echo "threshold-power: no layout $(ACTIVITY_LAYOUT)"; exit 1; }
	python3 checks/activity_config.py signoff/$(ACTIVITY_CONFIG).toml --workload "$(ACTIVITY_WORKLOAD)" \
	    --corner $(ACTIVITY_CORNER) --from-step $(ACTIVITY_FROM_STEP) --to-step $(ACTIVITY_TO_STEP) --layout $(ACTIVITY_LAYOUT) --name $(ACTIVITY_NAME) --output $(ACTIVITY_OUT).toml
	signoff run $(ACTIVITY_OUT).toml --only $(ACTIVITY_CHECKS) --out $(ACTIVITY_OUT) \
	    -j $(ACTIVITY_THREADS)
	python3 checks/power_classes.py $(ACTIVITY_OUT)/power/instances.tsv --blocks \
	    --reference $(ACTIVITY_REFERENCE)/power/instances.tsv --netlist $(ACTIVITY_OUT)/layout/final.v \
	    $(ACTIVITY_LEFS) | tee $(ACTIVITY_OUT)/classes.txt

threshold-grid:
	$(MAKE) --no-print-directory check-current-density CURRENT_RUN=$(ACTIVITY_OUT) CURRENT_DEF=$(ACTIVITY_LAYOUT) \
	    CURRENT_REPORT=$(ACTIVITY_OUT)/current_density.rpt
	$(MAKE) --no-print-directory decap-plan DECAP_PLAN_SIGNOFF=$(ACTIVITY_OUT) DECAP_DEMAND=$(ACTIVITY_OUT)/decap_demand.csv \
	    DECAP_PLAN_SOURCE="$(ACTIVITY_CASE) on $(ACTIVITY_CONFIG)"
	python3 checks/decap_shortfall.py --demand $(ACTIVITY_OUT)/decap_demand.csv --tiles $(ACTIVITY_TILES) \
	    | tee $(ACTIVITY_OUT)/decap_shortfall.txt
