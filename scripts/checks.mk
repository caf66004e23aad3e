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

CHECK_INPUTS_rake_carrier := $(BUILD)/rake_carrier/7_finish.odb
CHECK_INPUTS_rake_top     := $(BUILD)/rake_top/7_finish.odb $(BUILD)/rake_carrier/7_finish.odb

check_environment = LEVEL=$(1) DESIGN_DIR=$(BUILD)/$(1) PARTITION_DIR=$(BUILD)/rake_carrier \
	OUT=$(CHECK_BUILD)/$(1)/checks

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner. Under make -k every session runs
# even after one has failed. Each log is printed after its run, and the
# run's own exit status is the recipe's. The recipe shell stops at the
# first failing command, so the status is caught with || to print the log
# of a failed run too.
define flat_timing_rule
timing-flat-$(1)-$(2)-$(3): $(CHECK_INPUTS_$(1))
	@mkdir -p $(CHECK_BUILD)/$(1)/checks
	status=0; $(call check_environment,$(1)) MODE=$(2) CORNER=$(3) \
	    $(STA_COMMAND) -threads $(CHECK_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(CHECK_BUILD)/$(1)/checks/flat_timing.$(1).$(2).$(3).log 2>&1 \
	    || status=$$$$?; cat $(CHECK_BUILD)/$(1)/checks/flat_timing.$(1).$(2).$(3).log; exit $$$$status

.PHONY: timing-flat-$(1)-$(2)-$(3)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
    $(eval $(call flat_timing_rule,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Clocks and hold buffers
# ----------------------------------------------------------------------------
# The clock check runs once for each mode, both runs even after one has
# failed.
define check_rules
timing-flat-$(1): $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),timing-flat-$(1)-$(mode)-$(corner)))

clocks-$(1): $(CHECK_INPUTS_$(1))
	@mkdir -p $(CHECK_BUILD)/$(1)/checks
	status=0; for mode in $(CHECK_MODES); do \
	    $(call check_environment,$(1)) MODE=$$$$mode \
	    $(STA_COMMAND) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_clocks.tcl > $(CHECK_BUILD)/$(1)/checks/clocks.$(1).$$$$mode.log 2>&1 \
	        || status=1; \
	    cat $(CHECK_BUILD)/$(1)/checks/clocks.$(1).$$$$mode.log; \
	done; exit $$$$status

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
