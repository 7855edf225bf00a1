.PHONY: handoff handoff-base handoff-eco handoff-grade handoff-derivative

include handoff_timing.mk

# HAND-OFF VIEWS
# A revision's database, DEF and GDS share one name in its build folder (6_final for the base).
HANDOFF_DIR ?= build/handoff
HANDOFF_BASE ?= build/$(DESIGN)
HANDOFF_BASE_LAYOUT ?= 6_final
HANDOFF_BASE_SDC ?= constraints
HANDOFF_ECO ?= build/$(DESIGN)_eco
HANDOFF_ECO_LAYOUT ?= 7_eco
HANDOFF_ECO_SDC ?= constraints/eco
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SRAMS := $(if $(filter 2,$(NUM_PASSES)),13,22)
HANDOFF_CHECK_JOBS ?= 6
HANDOFF_SETUP := flow/config.tcl flow/views.tcl flow/parasitics.tcl flow/extract.tcl flow/handoff.tcl
HANDOFF_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

handoff: handoff-base handoff-eco handoff-grade handoff-derivative

# The 150 MHz grade's and the two-pass derivative's views come from runs with their settings, so that
# their SDC reads them.
HANDOFF_150 ?= build/$(DESIGN)_150
handoff-grade:
	$(MAKE) --no-print-directory GRADE=150 handoff-150

HANDOFF_2PASS ?= build/$(DESIGN)_2pass
handoff-derivative:
	$(MAKE) --no-print-directory NUM_PASSES=2 handoff-2pass

# The machine takes one layout run at a time, so revisions and corners are built in turn.
.NOTPARALLEL: handoff handoff-base handoff-eco handoff-grade handoff-derivative

# SDC FLATTENING
# An SDC that sources another .sdc gets that file inlined, so that a revision's SDC built on the base's
# is read whole. Argument 1 is the SDC, argument 2 the lines to leave out.
define flatten_sdc
	@mkdir -p $(@D)
	awk -v drop='$(2)' ' \
	function emit(path,   line, words) { \
	    if ((getline line < path) < 0) { print "cannot read " path > "/dev/stderr"; exit 1 } \
	    do { \
	        split(line, words); \
	        if (words[1] == "source" && words[2] ~ /\.sdc$$/) emit(words[2]); \
	        else if (drop == "" || line !~ drop) print line; \
	    } while ((getline line < path) > 0); \
	    close(path) \
	} \
	BEGIN { emit(ARGV[1]); exit 0 }' $(1) > $@.partial
	@mv $@.partial $@
endef

# PLAIN SDC OF ONE MODE AND CORNER
# Arguments 1 to 3 as for a revision, 4 the mode and 5 the corner.
define plain_sdc
$(HANDOFF_DIR)/$(1)/$(4)_$(5).sdc: $(HANDOFF_DIR)/work/$(1)/stamps/plain_sdc $(HANDOFF_DIR)/$(1)/$(DESIGN)_$(5).spef
	@mkdir -p $(HANDOFF_DIR)/work/$(1)/logs
	FLOW_THREADS=$(FLOW_THREADS) HANDOFF_VIEWS=sdc HANDOFF_CORNER=$(5) HANDOFF_DATABASE=$(2).odb \
	HANDOFF_SDC=$(3)/$(4).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN)_$(5).spef HANDOFF_OUTPUT=$$@ \
	$(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/work/$(1)/logs/sdc_$(4)_$(5).log 2>&1 \
	|| { tail -30 $(HANDOFF_DIR)/work/$(1)/logs/sdc_$(4)_$(5).log; exit 1; }
endef

# ONE REVISION
# Argument 1 names the revision, argument 2 is its layout without the extension (build folder and
# name) and argument 3 its SDC folder.
define handoff_revision
handoff-$(1): check-handoff-$(1) check-handoff-sdc-$(1) check-handoff-sdc-bad-$(1)

$(HANDOFF_DIR)/work/$(1)/stamps/database: $(2).odb FORCE
	$$(call stamp)

$(HANDOFF_DIR)/work/$(1)/stamps/sdc: $(foreach mode,$(HANDOFF_MODES),$(3)/$(mode).sdc) FORCE
	$$(call stamp)

# GDS
$(HANDOFF_DIR)/work/$(1)/stamps/gds: $(2).gds FORCE
	$$(call stamp)

$(HANDOFF_DIR)/$(1)/$(DESIGN).gds: $(HANDOFF_DIR)/work/$(1)/stamps/gds
	@mkdir -p $$(@D)
	cat $(2).gds > $$@.partial
	@mv $$@.partial $$@

# SDC
# Each mode is handed off for each corner as plain commands, written by the timer from the SDC as
# signed off (see flow/handoff.tcl). The flattened copies serve the checks, and the functional mode
# without its input drivers serves the timing models.
$(HANDOFF_DIR)/work/$(1)/%_flat.sdc: $(HANDOFF_DIR)/work/$(1)/stamps/sdc
	$$(call flatten_sdc,$(3)/$$*.sdc,)

$(HANDOFF_DIR)/work/$(1)/func_views.sdc: $(HANDOFF_DIR)/work/$(1)/stamps/sdc
	$$(call flatten_sdc,$(3)/func.sdc,^[[:space:]]*set_driving_cell[[:space:]])

$(HANDOFF_DIR)/work/$(1)/stamps/plain_sdc: $(HANDOFF_SETUP) tools/tools.mk $(HANDOFF_DIR)/work/$(1)/stamps/database \
		$(HANDOFF_DIR)/work/$(1)/stamps/sdc FORCE
	$$(call stamp)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call plain_sdc,$(1),$(2),$(3),$(mode),$(corner)))))

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/work/$(1)/stamps/abstract: $(HANDOFF_SETUP) tools/tools.mk $(HANDOFF_DIR)/work/$(1)/stamps/database FORCE
	$$(call stamp)

$(HANDOFF_DIR)/$(1)/$(DESIGN).lef $(HANDOFF_DIR)/$(1)/$(DESIGN).v $(HANDOFF_DIR)/$(1)/$(DESIGN).pg.v &: \
		$(HANDOFF_DIR)/work/$(1)/stamps/abstract
	@mkdir -p $(HANDOFF_DIR)/work/$(1)/logs
	FLOW_THREADS=$(FLOW_THREADS) HANDOFF_VIEWS=abstract HANDOFF_DATABASE=$(2).odb \
	HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(1)/$(DESIGN) \
	$(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/work/$(1)/logs/abstract.log 2>&1 \
	|| { tail -30 $(HANDOFF_DIR)/work/$(1)/logs/abstract.log; exit 1; }

# TIMING VIEWS AND PARASITICS
# One session a corner.
$(HANDOFF_DIR)/work/$(1)/stamps/timing: $(HANDOFF_SETUP) tools/tools.mk $(HANDOFF_DIR)/work/$(1)/stamps/database \
		$(HANDOFF_DIR)/work/$(1)/func_views.sdc FORCE
	$$(call stamp)

$(HANDOFF_DIR)/$(1)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(1)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/work/$(1)/stamps/timing
	@mkdir -p $(HANDOFF_DIR)/work/$(1)/logs
	FLOW_THREADS=$(FLOW_THREADS) HANDOFF_VIEWS=timing HANDOFF_CORNER=$$* HANDOFF_DATABASE=$(2).odb \
	HANDOFF_SDC=$(HANDOFF_DIR)/work/$(1)/func_views.sdc HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(1)/$(DESIGN)_$$* \
	$(LAYOUT) flow/handoff.tcl > $(HANDOFF_DIR)/work/$(1)/logs/timing_$$*.log 2>&1 \
	|| { tail -30 $(HANDOFF_DIR)/work/$(1)/logs/timing_$$*.log; exit 1; }

# SRAM LIST
$(HANDOFF_DIR)/work/$(1)/stamps/srams: flow/sram_list.py $(2).def FORCE
	$$(call stamp)

$(HANDOFF_DIR)/$(1)/$(DESIGN)_srams.csv: $(HANDOFF_DIR)/work/$(1)/stamps/srams
	python3 flow/sram_list.py --def $(2).def --lef $(HANDOFF_LEFS) --out $$@

# CHECK
# Runs on every call, on whatever the folder holds.
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).pg.v \
	$(DESIGN)_srams.csv $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef))

.PHONY: check-handoff-$(1)
check-handoff-$(1): $$(HANDOFF_FILES_$(1)) $(HANDOFF_DIR)/work/$(1)/func_views.sdc $(HANDOFF_DIR)/work/$(1)/func_flat.sdc
	python3 checks/handoff_views.py --views $(HANDOFF_DIR)/$(1) --design $(DESIGN) --def $(2).def \
	--gds $(2).gds --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --srams $(HANDOFF_SRAMS) \
	--views-sdc $(HANDOFF_DIR)/work/$(1)/func_views.sdc --flat-sdc $(HANDOFF_DIR)/work/$(1)/func_flat.sdc \
	--report $(HANDOFF_DIR)/work/$(1)/check.rpt

# SDC COMPARISON
# The handed-off SDC against the revision's own, on the handed-off netlist and parasitics; and once
# with one input delay raised by 0.1 ns, which the comparison must find as a difference of 99 to
# 101 ps.
.PHONY: check-handoff-sdc-$(1) check-handoff-sdc-bad-$(1)
check-handoff-sdc-$(1): $$(HANDOFF_FILES_$(1))
	python3 checks/handoff_sdc.py --views $(HANDOFF_DIR)/$(1) --design $(DESIGN) --project-sdc $(3) \
	--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --work $(HANDOFF_DIR)/work/$(1)/sdc_compare \
	--jobs $(HANDOFF_CHECK_JOBS)

check-handoff-sdc-bad-$(1): $$(HANDOFF_FILES_$(1))
	python3 checks/handoff_sdc.py --views $(HANDOFF_DIR)/$(1) --design $(DESIGN) --project-sdc $(3) \
	--modes func --corners slow fast --work $(HANDOFF_DIR)/work/$(1)/sdc_compare_bad \
	--jobs $(HANDOFF_CHECK_JOBS) --bad; test $$$$? = 1
	grep -Eq '^FAIL  func slow port sym_valid max: .*difference -(99|100)\.' $(HANDOFF_DIR)/work/$(1)/sdc_compare_bad/compare.rpt
	grep -Eq '^FAIL  func fast port sym_valid max: .*difference -(99|100)\.' $(HANDOFF_DIR)/work/$(1)/sdc_compare_bad/compare.rpt
	@echo "check-handoff-sdc-bad-$(1): the raised input delay was found at both corners"
endef

$(eval $(call handoff_revision,base,$(HANDOFF_BASE)/$(HANDOFF_BASE_LAYOUT),$(HANDOFF_BASE_SDC)))
$(eval $(call handoff_revision,eco,$(HANDOFF_ECO)/$(HANDOFF_ECO_LAYOUT),$(HANDOFF_ECO_SDC)))
ifeq ($(GRADE),150)
$(eval $(call handoff_revision,150,$(HANDOFF_150)/6_final,constraints))
endif
ifeq ($(NUM_PASSES),2)
$(eval $(call handoff_revision,2pass,$(HANDOFF_2PASS)/6_final,constraints))
endif

.NOTPARALLEL: check-handoff-base check-handoff-eco
