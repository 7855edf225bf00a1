# WHOLE DRC DECK
# The kit's main and extra rules on both revisions' GDS, each in a run of its own. The whole sign-off
# run leaves the extra rules out (as a release run does above 10,000 cells), so a release runs
# make drc-full beside make signoff, on spare cores. Each run reads a copy of the revision's
# sign-off configuration with the extra rules switched on; the copy is checked to differ in that
# line alone. A run passes on the sign-off command's own verdict.
.PHONY: drc-full drc-full-base drc-full-eco drc-full-grade drc-full-150 drc-full-derivative drc-full-2pass

DRC_FULL_DIR = build/drc-full
DRC_FULL_THREADS ?= 4

# $(1): revision name, $(2): -D settings, $(3): the GDS that the run reads
define drc_full_run
	mkdir -p $(DRC_FULL_DIR)/$(1)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(1).toml > $(DRC_FULL_DIR)/$(1)/$(1).toml
	test "$$(diff signoff/$(1).toml $(DRC_FULL_DIR)/$(1)/$(1).toml | grep -c '^[<>]')" = 2
	grep -qx 'extra_rules = true' $(DRC_FULL_DIR)/$(1)/$(1).toml
	test -s $(3)
	start=$$(date +%s); status=0; \
	signoff run $(DRC_FULL_DIR)/$(1)/$(1).toml $(2) --only drc --out build/signoff/$(1).drc_full \
	    -j $(DRC_FULL_THREADS) > $(DRC_FULL_DIR)/$(1)/run.log 2>&1 || status=$$?; \
	echo "wall seconds: $$(( $$(date +%s) - start ))" >> $(DRC_FULL_DIR)/$(1)/run.log; \
	tail -5 $(DRC_FULL_DIR)/$(1)/run.log; exit $$status
endef

drc-full:
	$(MAKE) --no-print-directory -j2 drc-full-base drc-full-eco

drc-full-base: $(BUILD)/6_final.gds
	$(call drc_full_run,muscari_fec,,$(BUILD)/6_final.gds)

drc-full-eco: $(ECO_BUILD)/7_eco.gds
	$(call drc_full_run,muscari_fec_eco,-D eco=$(ECO_BUILD) -D base=$(ECO_BASE),$(ECO_BUILD)/7_eco.gds)

# The 150 MHz grade, from a run with its settings.
drc-full-grade:
	$(MAKE) --no-print-directory GRADE=150 drc-full-150

drc-full-150: $(BUILD)/6_final.gds $(SIGNOFF_DESIGN)
	$(call drc_full_run,muscari_fec_150,,$(BUILD)/6_final.gds)

# The two-pass derivative, from a run with its settings.
drc-full-derivative:
	$(MAKE) --no-print-directory NUM_PASSES=2 drc-full-2pass

drc-full-2pass: $(BUILD)/6_final.gds $(SIGNOFF_DESIGN)
	$(call drc_full_run,muscari_fec_2pass,,$(BUILD)/6_final.gds)

# METAL DENSITY
# The kit's density rules (global densities of Activ, GatPoly, Metal1 to Metal5 and the top metals,
# and the 800 um windows of metal with fill) on a configuration's GDS, before any chip fill. The
# run is long and is bounded by DENSITY_TIMEOUT. The kit's runner exits 1 when it finds markers;
# any other failure, a time-out or a run that did not complete fails, and the markers are listed by
# rule (checks/density_markers.py fails on a maximum-density marker).
.PHONY: density
DENSITY_DIR = build/density/$(VARIANT)
DENSITY_THREADS ?= 2
DENSITY_TIMEOUT ?= 18000
DENSITY_GDS ?= $(BUILD)/6_final.gds
DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

density: $(DENSITY_GDS)
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	start=$$(date +%s); status=0; \
	timeout $(DENSITY_TIMEOUT) python3 $(DRC_DECKS)/run_drc.py --path=$(abspath $(DENSITY_GDS)) \
	    --topcell=$(DESIGN) --run_dir=$(abspath $(DENSITY_DIR)) --density_only \
	    --density_thr=$(DENSITY_THREADS) > $(DENSITY_DIR)/run.log 2>&1 || status=$$?; \
	echo "wall seconds: $$(( $$(date +%s) - start )), exit $$status" | tee -a $(DENSITY_DIR)/run.log; \
	if [ $$status -ne 0 ] && ! { [ $$status -eq 1 ] && grep -q 'Completed running Density checks' $(DENSITY_DIR)/run.log; }; then \
	    tail -20 $(DENSITY_DIR)/run.log; exit 1; \
	fi
	grep 'Density %' $(DENSITY_DIR)/run.log | sed 's/.*: //'
	python3 checks/density_markers.py $(DENSITY_DIR)
