# ============================================================================
# simulate.mk
# Simulator command for the scan and X checks
# ============================================================================

# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------
SIMULATOR         ?= poppy sim
SIMULATOR_THREADS ?= 4
SIMULATOR_COMMAND  = $(SIMULATOR) --threads $(SIMULATOR_THREADS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# $(call scan_shift,LEVEL): shifts every chain of the level's routed netlist.
# File list, log and the command to repeat it go to BUILD/LEVEL/scan_shift.
define scan_shift
SIMULATOR='$(SIMULATOR_COMMAND)' python3 scripts/scan_shift.py $(1) --build $(BUILD)
endef

# $(call x_check,VIEWS): the four-state run of the top on each view (rtl,
# synth, final), into BUILD/rake_top/xcheck.
define x_check
SIMULATOR='$(SIMULATOR_COMMAND)' python3 scripts/xcheck.py $(1) --build $(BUILD)
endef

# $(call reset_skew): rst_host_n with one of the host link's two reset trees
# ahead of the other, on the top's RTL, into BUILD/rake_top/reset_skew.
define reset_skew
SIMULATOR='$(SIMULATOR_COMMAND)' python3 scripts/reset_skew.py --build $(BUILD)
endef

# $(call wide_partition): boundaries parts of the partition's bench on a
# twelve-finger copy of the RTL, into BUILD/rake_carrier/wide.
define wide_partition
SIMULATOR='$(SIMULATOR_COMMAND)' python3 scripts/wide_partition.py --build $(BUILD)
endef
