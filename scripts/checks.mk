# ============================================================================
# checks.mk
# Flat timing, clock and hold-buffer checks of finished levels
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
STA_COMMAND      ?= sta
OPENROAD_COMMAND ?= openroad
CHECK_THREADS    ?= 4

# Reports go to CHECK_BUILD/LEVEL/checks, beside the layout by default.
CHECK_BUILD      ?= $(BUILD)
CHECK_MODES      := func shift
CHECK_CORNERS    := slow fast
FLAT_CORNERS     := slow typ fast

CHECK_INPUTS_rake_carrier := $(BUILD)/rake_carrier/7_finish.odb
CHECK_INPUTS_rake_top     := $(BUILD)/rake_top/7_finish.odb $(BUILD)/rake_carrier/7_finish.odb

# Parasitics of one corner as the checks read them
FLAT_SPEF_DIR := $(BUILD)/rake_top/flat
CHECK_PARASITICS_rake_carrier = $(BUILD)/rake_carrier/7_finish_$(1).spef
CHECK_PARASITICS_rake_top     = $(FLAT_SPEF_DIR)/7_finish_$(1).spef $(FLAT_SPEF_DIR)/7_finish_$(1).tsv

# With CHECK_ALONE set, the stitched parasitics and flat timing take the
# finished netlists and SPEF files as they are and walk none of the layout
# stages behind them, as in a copy of the project that holds only those.
check_environment = LEVEL=$(1) DESIGN_DIR=$(BUILD)/$(1) PARTITION_DIR=$(BUILD)/rake_carrier \
	OUT=$(CHECK_BUILD)/$(1)/checks

# ----------------------------------------------------------------------------
# Stitched parasitics of the top
# ----------------------------------------------------------------------------
# One SPEF a corner of the whole flat top, in which each net that crosses
# a partition's edge holds the top's part and the partition's part, and
# a table of those nets. Read one after the other, the two levels' files
# would leave only one part of such a net. It follows the stamp of both
# levels' SPEF files and of the script.
define stitch_rule
$(FLAT_SPEF_DIR)/7_finish_$(1).sha: FORCE $(if $(CHECK_ALONE),,| $(BUILD)/rake_top/7_finish_$(1).spef $(BUILD)/rake_carrier/7_finish_$(1).spef)
	$$(call stamp,$(BUILD)/rake_top/7_finish_$(1).spef $(BUILD)/rake_carrier/7_finish_$(1).spef scripts/stitch_spef.py,)

$(FLAT_SPEF_DIR)/7_finish_$(1).spef $(FLAT_SPEF_DIR)/7_finish_$(1).tsv &: $(FLAT_SPEF_DIR)/7_finish_$(1).sha
	@echo "stitched parasitics of rake_top, $(1) corner"
	python3 scripts/stitch_spef.py $(BUILD)/rake_top/7_finish_$(1).spef $(BUILD)/rake_carrier/7_finish_$(1).spef \
	    $(FLAT_SPEF_DIR)/7_finish_$(1).spef $(FLAT_SPEF_DIR)/7_finish_$(1).tsv

stitch-rake_top-$(1): $(FLAT_SPEF_DIR)/7_finish_$(1).spef
.PHONY: stitch-rake_top-$(1)
endef

$(foreach corner,$(FLAT_CORNERS),$(eval $(call stitch_rule,$(corner))))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner. Under make -k every session runs
# even after one has failed. Each log is printed after its run, and the
# run's own exit status is the recipe's. The recipe shell stops at the
# first failing command, so the status is caught with || to print the log
# of a failed run too. The typical corner has rules of its own, outside
# the checks.
define flat_timing_rule
timing-flat-$(1)-$(2)-$(3): $(if $(CHECK_ALONE),,$(CHECK_INPUTS_$(1))) $(call CHECK_PARASITICS_$(1),$(3))
	@mkdir -p $(CHECK_BUILD)/$(1)/checks
	status=0; $(call check_environment,$(1)) MODE=$(2) CORNER=$(3) \
	    $(STA_COMMAND) -threads $(CHECK_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(CHECK_BUILD)/$(1)/checks/flat_timing.$(1).$(2).$(3).log 2>&1 \
	    || status=$$$$?; cat $(CHECK_BUILD)/$(1)/checks/flat_timing.$(1).$(2).$(3).log; exit $$$$status

.PHONY: timing-flat-$(1)-$(2)-$(3)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(FLAT_CORNERS),\
    $(eval $(call flat_timing_rule,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Clocks and hold buffers
# ----------------------------------------------------------------------------
# The clock check runs once for each mode, in a session of its own; under
# make -k both run even after one has failed.
define clock_rule
clocks-$(1)-$(2): $(CHECK_INPUTS_$(1)) $(foreach corner,$(CHECK_CORNERS),$(call CHECK_PARASITICS_$(1),$(corner)))
	@mkdir -p $(CHECK_BUILD)/$(1)/checks
	status=0; $(call check_environment,$(1)) MODE=$(2) \
	    $(STA_COMMAND) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_clocks.tcl > $(CHECK_BUILD)/$(1)/checks/clocks.$(1).$(2).log 2>&1 \
	    || status=$$$$?; cat $(CHECK_BUILD)/$(1)/checks/clocks.$(1).$(2).log; exit $$$$status

.PHONY: clocks-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(CHECK_MODES),$(eval $(call clock_rule,$(level),$(mode)))))

define check_rules
timing-flat-$(1): $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),timing-flat-$(1)-$(mode)-$(corner)))

clocks-$(1): $(foreach mode,$(CHECK_MODES),clocks-$(1)-$(mode))

hold-buffers-$(1): $(CHECK_INPUTS_$(1))
	@mkdir -p $(CHECK_BUILD)/$(1)/checks
	status=0; $(call check_environment,$(1)) EXTRA_LEFS='$$(EXTRA_LEFS_$(1))' \
	    $(OPENROAD_COMMAND) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_hold_buffers.tcl > $(CHECK_BUILD)/$(1)/checks/hold_buffers.$(1).log 2>&1 \
	    || status=$$$$?; cat $(CHECK_BUILD)/$(1)/checks/hold_buffers.$(1).log; exit $$$$status

.PHONY: timing-flat-$(1) clocks-$(1) hold-buffers-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# ----------------------------------------------------------------------------
# Table latches
# ----------------------------------------------------------------------------
# Time borrowed by the slot and mask table latches, and the slack of the
# paths that leave them, in func at each corner.
define latch_rule
latches-$(1)-$(2): $(CHECK_INPUTS_$(1))
	@mkdir -p $(CHECK_BUILD)/$(1)/checks
	status=0; $(call check_environment,$(1)) CORNER=$(2) \
	    $(STA_COMMAND) -threads $(CHECK_THREADS) -no_splash -exit scripts/latch_timing.tcl > $(CHECK_BUILD)/$(1)/checks/latch_timing.$(1).$(2).log 2>&1 \
	    || status=$$$$?; cat $(CHECK_BUILD)/$(1)/checks/latch_timing.$(1).$(2).log; exit $$$$status

.PHONY: latches-$(1)-$(2)
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call latch_rule,rake_carrier,$(corner))))

latches-rake_carrier: $(foreach corner,$(CHECK_CORNERS),latches-rake_carrier-$(corner))
.PHONY: latches-rake_carrier
