# ============================================================================
# tools.mk
# Tool commands for synthesis, layout and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTHESIS_TOOL   ?= gatesyn
LAYOUT_TOOL      ?= laypnr
EQUIVALENCE_TOOL ?= eqcheck

# signoff's helper for port budgets, which the SDC files source
SDC_HELPER_DIR   ?= /opt/signoff

# Settings of the layout tool for the timing view sessions, which
# flow/views.tcl and flow/views_flat.tcl source
export VIEW_TOOL_SETTINGS := $(CURDIR)/tools/views.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,LEVEL,FILE_LIST,OUT[,SCRIPT,UNITS]): the Makefile sets
# TOP_, RESETS_, BLACKBOXES_, SYNTH_LIBS_, SYNTH_LEFS_ and SDC_FUNC_ for each
# level. SCRIPT defaults to tools/synth.tcl, and UNITS names the modules that
# tools/synth_by_unit.tcl keeps apart.
SYNTH_PARAMETERS ?=

define synthesize
SYNTH_UNITS='$(5)' \
SYNTH_TOP='$(TOP_$(1))' \
SYNTH_OUT='$(3)' \
SYNTH_FILE_LIST='$(2)' \
SYNTH_INCLUDES='$(INCLUDES_$(1))' \
SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' \
SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
SYNTH_RESETS='$(RESETS_$(1))' \
SYNTH_LIBS='$(SYNTH_LIBS_$(1))' \
SYNTH_TECH_LEF='$(TECH_LEF)' \
SYNTH_LEFS='$(SYNTH_LEFS_$(1))' \
SYNTH_SDC='$(SDC_FUNC_$(1))' \
SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
SYNTH_THREADS='$(THREADS)' \
$(SYNTHESIS_TOOL) --run-record $(3)/synth.record $(or $(4),tools/synth.tcl) > $(3)/synth.log 2>&1 \
    || { tail -n 40 $(3)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG): the stage scripts read LEVEL, OUT, NETLIST, SDC
# and THREADS from the environment.
define layout
$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
    || { tail -n 40 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
# Logic cells leave out buffers, ties, flip-flops and latches.
define count_cells
awk '$$3 ~ /^sg13g2_/ { \
        cells += $$1; area += $$2; \
        if ($$3 ~ /^sg13g2_s?df/) { flops += $$1 } \
        else if ($$3 ~ /^sg13g2_dl[hl]/) { latches += $$1 } \
        else if ($$3 ~ /^sg13g2_(buf|tie)/) { buffers += $$1; buffer_area += $$2 } \
        else { logic += $$1 } } \
     $$3 ~ /^RM_IHPSG13/ { macros += $$1; macro_area += $$2 } \
     END { printf "logic_cells %d\nflip_flops %d\nlatches %d\nbuffers %d\ncells %d\n", logic, flops, latches, buffers, cells; \
           printf "cell_area_um2 %.0f\ncell_area_without_buffers_um2 %.0f\nmacros %d\nmacro_area_um2 %.0f\n", \
           area, area - buffer_area, macros, macro_area }' $(1)
endef

# $(call area_by_unit,REPORT,TOP,UNITS,FOLDS): cells and area of each kept
# unit from the per-module report of tools/synth_by_unit.tcl. A fold
# PARENT/CHILD counts the child's cells in its parent.
define area_by_unit
python3 tools/area_by_unit.py $(1) --top $(2) $(foreach unit,$(3),--unit $(unit)) $(foreach fold,$(4),--fold $(fold))
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call prove_equivalence,LEVEL,NETLIST,FOLDER[,SUBFOLDER,REFERENCE_OPTIONS]):
# SUBFOLDER (default equivalence) holds the job, and REFERENCE_OPTIONS are
# added to the reference's command, such as --remove-port for the scan
# outputs of a layout netlist. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real level
# folder with its inputs one folder below. Both designs start from their
# resets, scan is held off, and inferred
# clock gates are proved as enables, as the synthesis hints ask. The control
# rule is off, because the top has several clocks and the table latches sit
# behind instantiated gates that it cannot pair, so glitches on clocks and
# resets are left to the sign-off checks.
define prove_equivalence
@mkdir -p $(3)/$(or $(4),equivalence)
@$(SYNTHESIS_TOOL) ref --top $(TOP_$(1)) $(foreach lib,$(SYNTH_LIBS_$(1)),--lib $(lib)) \
    $(foreach module,$(BLACKBOXES_$(1)),--blackbox $(module)) \
    $(5) --findings $(3)/$(or $(4),equivalence)/findings.txt -o $(3)/$(or $(4),equivalence)/reference.v $(RTL_$(1)) \
    > $(3)/$(or $(4),equivalence)/reference.log 2>&1 || { tail -n 20 $(3)/$(or $(4),equivalence)/reference.log; exit 1; }
@cp $(2) $(3)/$(or $(4),equivalence)/netlist.v
@{ echo "input_paths:"; \
  echo "  - ['$(or $(4),equivalence)/reference.v', '$(or $(4),equivalence)/reference.v.boxes']"; \
  echo "  - ['$(or $(4),equivalence)/netlist.v', '$(or $(4),equivalence)/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP_$(1))'"; \
  echo "verilog_design2_top: '$(TOP_$(1))'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS_$(1)),'$(abspath $(lib))'))]"; \
  echo "mode: replace"; \
  echo "reset: {$(subst =,: ,$(subst $(space),$(comma) ,$(foreach reset,$(RESETS_$(1)),$(reset)=0)))}"; \
  echo "reset_cycles: 4"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(CLOCKS_$(1)))]"; \
  echo "constants: {scan_en: 0}"; \
  echo "clock_gates: as_enables"; \
  echo "control_rule: off"; \
  echo "hints: ['synth_hints']"; \
  echo "report_json: '$(or $(4),equivalence)/report.json'"; \
  echo "budget_wall_s: 1800"; } > $(3)/$(or $(4),equivalence)/job.yaml
@cd $(3) && $(EQUIVALENCE_TOOL) --config $(or $(4),equivalence)/job.yaml > $(or $(4),equivalence)/check.log 2>&1 \
    || { tail -n 20 $(or $(4),equivalence)/check.log; exit 1; }
@tail -n 1 $(3)/$(or $(4),equivalence)/check.log
endef

comma := ,
space := $(empty) $(empty)
