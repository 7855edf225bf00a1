.PHONY: check-handoff-timing check-handoff-timing-bad

# TIMING MODELS AGAINST SIGN-OFF
# With GRADE=150 the comparison takes the 150 MHz grade's views (revision 150) alone, and with
# NUM_PASSES=2 the two-pass derivative's (revision 2pass).
# HANDOFF_TIMING_BUILD is the build folder that holds the views and the sign-off run (a release
# clone's build/ for instance). Each revision and corner is timed twice in OpenSTA, once with
# sign-off's extraction and once with the views' own, so that the comparison can tell the two apart.
HANDOFF_TIMING_BUILD ?= build
HANDOFF_TIMING_DIR ?= build/handoff/timing
HANDOFF_TIMING_REVISIONS := $(if $(filter 2,$(NUM_PASSES)),2pass,$(if $(filter 150,$(GRADE)),150,base eco))
HANDOFF_TIMING_BAD := $(firstword $(HANDOFF_TIMING_REVISIONS))
HANDOFF_TIMING_CORNERS := slow typical fast
HANDOFF_TIMING_TOOL ?= openroad -no_splash -no_init -threads 1 -exit

handoff_timing_signoff = $(HANDOFF_TIMING_BUILD)/signoff/$(if $(filter base,$(1)),$(DESIGN),$(DESIGN)_$(1))
handoff_timing_scene = $(word $(1),$(subst _, ,$(2)))
handoff_timing_corner = $(patsubst slow,slow_1p08V_125C,$(patsubst typical,typ_1p20V_25C,$(patsubst fast,fast_1p32V_m40C,$(1))))
handoff_timing_spef = $(if $(filter views,$(3)),$(HANDOFF_TIMING_BUILD)/handoff/$(1)/$(DESIGN)_$(2).spef,$(call handoff_timing_signoff,$(1))/parasitics/$(call handoff_timing_corner,$(2)).spef)

HANDOFF_TIMING_TABLES := $(foreach revision,$(HANDOFF_TIMING_REVISIONS),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
	$(foreach extraction,signoff views,$(HANDOFF_TIMING_DIR)/$(revision)_$(corner)_$(extraction).tsv)))

# One OpenSTA session per revision, corner and extraction, named REVISION_CORNER_EXTRACTION.tsv.
$(HANDOFF_TIMING_DIR)/%.tsv: checks/handoff_timing.tcl flow/config.tcl flow/views.tcl
	@mkdir -p $(@D)
	CHECK_CORNER=$(call handoff_timing_scene,2,$*) \
	CHECK_DATABASE=$(call handoff_timing_signoff,$(call handoff_timing_scene,1,$*))/layout/final.odb \
	CHECK_SPEF=$(call handoff_timing_spef,$(call handoff_timing_scene,1,$*),$(call handoff_timing_scene,2,$*),$(call handoff_timing_scene,3,$*)) \
	CHECK_SDC=$(HANDOFF_TIMING_BUILD)/handoff/work/$(call handoff_timing_scene,1,$*)/func_views.sdc CHECK_OUTPUT=$@ \
	$(HANDOFF_TIMING_TOOL) checks/handoff_timing.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

check-handoff-timing: $(HANDOFF_TIMING_TABLES)
	python3 checks/handoff_timing.py compare --build $(HANDOFF_TIMING_BUILD) --tables $(HANDOFF_TIMING_DIR) \
	--design $(DESIGN) --revisions $(HANDOFF_TIMING_REVISIONS) --corners $(HANDOFF_TIMING_CORNERS) \
	--report $(HANDOFF_TIMING_DIR)/compare.rpt

# BAD INPUT
# The slow model of the first revision compared (the base, or the grade or derivative alone) with the
# setup arc of sym_valid 50 ps later must fail the comparison.
check-handoff-timing-bad: $(HANDOFF_TIMING_DIR)/$(HANDOFF_TIMING_BAD)_slow_signoff.tsv \
		$(HANDOFF_TIMING_DIR)/$(HANDOFF_TIMING_BAD)_slow_views.tsv
	@mkdir -p $(HANDOFF_TIMING_DIR)/bad/$(HANDOFF_TIMING_BAD)
	python3 checks/handoff_timing.py shift --model $(HANDOFF_TIMING_BUILD)/handoff/$(HANDOFF_TIMING_BAD)/$(DESIGN)_slow.lib \
	--port sym_valid --type setup_rising --by 0.050 --out $(HANDOFF_TIMING_DIR)/bad/$(HANDOFF_TIMING_BAD)/$(DESIGN)_slow.lib
	@if python3 checks/handoff_timing.py compare --build $(HANDOFF_TIMING_BUILD) --tables $(HANDOFF_TIMING_DIR) \
	    --design $(DESIGN) --revisions $(HANDOFF_TIMING_BAD) --corners slow --models $(HANDOFF_TIMING_DIR)/bad \
	    --report $(HANDOFF_TIMING_DIR)/bad/compare.rpt > $(HANDOFF_TIMING_DIR)/bad/compare.log 2>&1; then \
	    echo "FAIL the comparison passed a model with sym_valid setup 50 ps late"; exit 1; \
	elif grep -q '^FAIL.*sym_valid' $(HANDOFF_TIMING_DIR)/bad/compare.rpt; then \
	    grep '^FAIL' $(HANDOFF_TIMING_DIR)/bad/compare.rpt; echo "PASS the comparison caught the shifted arc"; \
	else \
	    tail -5 $(HANDOFF_TIMING_DIR)/bad/compare.log; echo "FAIL the comparison failed for another reason"; exit 1; \
	fi
