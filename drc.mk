# WHOLE DRC DECK
# The kit's main and extra rules on both revisions' GDS, each in a run of its own. The whole sign-off
# run leaves the extra rules out (as a release run does above 10,000 cells), so a release runs
# make drc-full beside make signoff, on spare cores. Each run reads a copy of the revision's
# sign-off configuration with the extra rules switched on; the copy is checked to differ in that
# line alone. A run passes on the sign-off command's own verdict.
.PHONY: drc-full drc-full-base drc-full-eco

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
