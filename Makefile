# ============================================================================
# Makefile
# Synthesis, layout, views and sign-off of every level
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

LEVELS      := rake_carrier rake_top
BUILD       := build
THREADS     ?= $(shell nproc)
SIGNOFF     ?= signoff

include tools/tools.mk
include tools/simulate.mk
include scripts/checks.mk

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow
KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF    := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF    := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_SLOW   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS       := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_SLOW   := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_LEFS   := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(sram).lef)
CORNERS     := slow typ fast

export PDK_ROOT FLOW_HOME

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# RTL lists come from each level's design description.
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' designs/$(1).json $(2) 2>/dev/null)

$(foreach level,$(LEVELS),$(eval RTL_$(level) := $(call design_list,$(level),files)))
$(foreach level,$(LEVELS),$(eval INCLUDES_$(level) := $(call design_list,$(level),inc)))
$(foreach level,$(LEVELS),$(eval SDC_FUNC_$(level) := constraints/$(level).func.sdc))
$(foreach level,$(LEVELS),$(eval SDC_SHIFT_$(level) := constraints/$(level).shift.sdc))

TOP_rake_carrier        := rake_carrier
CLOCKS_rake_carrier     := clk_core
RESETS_rake_carrier     := rst_core_n
BLACKBOXES_rake_carrier :=
SYNTH_LIBS_rake_carrier := $(CELL_SLOW) $(SRAM_SLOW)
SYNTH_LEFS_rake_carrier := $(CELL_LEF) $(SRAM_LEFS)

# The top keeps the partition as a macro. Its views are read once the
# partition has been built, and until then synthesis estimates its pins.
PARTITION_VIEWS         ?= $(BUILD)/rake_carrier/views
PARTITION_LEF           := $(PARTITION_VIEWS)/rake_carrier.lef
PARTITION_SLOW          := $(PARTITION_VIEWS)/rake_carrier_slow.lib
PARTITION_TYP           := $(PARTITION_VIEWS)/rake_carrier_typ.lib
PARTITION_FAST          := $(PARTITION_VIEWS)/rake_carrier_fast.lib

TOP_rake_top            := rake_top
CLOCKS_rake_top         := clk_core clk_smp clk_host clk_scan
RESETS_rake_top         := rst_core_n rst_smp_n rst_host_n
BLACKBOXES_rake_top     := rake_carrier
SYNTH_LIBS_rake_top     := $(CELL_SLOW) $(SRAM_SLOW) $(wildcard $(PARTITION_SLOW))
SYNTH_LEFS_rake_top     := $(CELL_LEF) $(SRAM_LEFS) $(wildcard $(PARTITION_LEF))
EXTRA_LEFS_rake_top     := $(PARTITION_LEF)
EXTRA_LIBS_rake_top     := slow $(PARTITION_SLOW) typ $(PARTITION_TYP) fast $(PARTITION_FAST)
EXTRA_VIEWS_rake_top    := $(PARTITION_LEF) $(PARTITION_SLOW) $(PARTITION_FAST)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of an input changes, never for its date
# alone. Each stamp holds the sums of the stage's inputs and settings, and
# is rewritten only when they differ. Makes that run side by side (the
# signoff target's) walk the same stamps, so each writes its sums to a
# file of its own, named by its shell's process number, and renames it.
define stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { sha256sum $(1); echo 'settings: $(2)'; } > $$next; \
	if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
define synthesis_rules
$(BUILD)/$(1)/synth.sha: FORCE
	$$(call stamp,$(RTL_$(1)) designs/$(1).json $(SDC_FUNC_$(1)) tools/synth.tcl $(SYNTH_LIBS_$(1)) $(SYNTH_LEFS_$(1)),$(SYNTH_PARAMETERS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@mkdir -p $(BUILD)/$(1)/reports
	@printf '%s\n' $(RTL_$(1)) > $(BUILD)/$(1)/rtl.f
	@echo "synthesis of $(1)"
	@$$(call synthesize,$(1),$(BUILD)/$(1)/rtl.f,$(BUILD)/$(1))
	@$$(call count_cells,$(BUILD)/$(1)/reports/synth_cells.txt) | tee $(BUILD)/$(1)/reports/synth_counts.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# ----------------------------------------------------------------------------
# Area by unit
# ----------------------------------------------------------------------------
# A scratch synthesis of the partition keeps these units apart, each built in
# place under the timing of the whole partition, so that the areas add up to
# about the flat figure. Its netlist is never laid out.
AREA_UNITS := rake_finger rake_pn_gen rake_finger_pilot rake_finger_loop \
              rake_lanes rake_chip_queue rake_slot_table rake_mask_table \
              rake_combiner rake_carrier_regs rake_carrier_time
AREA_FOLDS := rake_carrier_time/rake_pn_gen
AREA_OUT   := $(BUILD)/area_by_unit

area-by-unit:
	@mkdir -p $(AREA_OUT)/reports
	@printf '%s\n' $(RTL_rake_carrier) > $(AREA_OUT)/rtl.f
	@echo "synthesis of rake_carrier by unit"
	@$(call synthesize,rake_carrier,$(AREA_OUT)/rtl.f,$(AREA_OUT),tools/synth_by_unit.tcl,$(AREA_UNITS))
	@$(call area_by_unit,$(AREA_OUT)/reports/synth_cells_by_unit.txt,rake_carrier,$(AREA_UNITS),$(AREA_FOLDS)) \
	    | tee $(AREA_OUT)/reports/area_by_unit.txt

.PHONY: area-by-unit

# The synthesized netlist is proved equal to the RTL.
define equivalence_rules
$(BUILD)/$(1)/equivalence/passed: $(BUILD)/$(1)/synth.v
	@echo "equivalence of $(1)"
	$$(call prove_equivalence,$(1),$(BUILD)/$(1)/synth.v,$$(realpath $(BUILD))/$(1))
	touch $$@

equivalence-$(1): $(BUILD)/$(1)/equivalence/passed
.PHONY: equivalence-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Each stage is a script of flow/ and leaves NUMBER_STAGE.odb and .def in
# the level's build folder for the next one.
STAGES       := floorplan scan pdn place cts route eco finish
OUTPUT_floorplan := 1_floorplan
OUTPUT_scan      := 2_scan
OUTPUT_pdn       := 3_pdn
OUTPUT_place     := 4_place
OUTPUT_cts       := 5_cts
OUTPUT_route     := 6_route
OUTPUT_eco       := 6_eco
OUTPUT_finish    := 7_finish
FLOW_COMMON      := flow/load.tcl flow/regions.tcl flow/scan_stitch.tcl scripts/scale_spef.py
STAGE_SCRIPTS_cts := flow/clock_schedule.tcl flow/clock_balance.tcl flow/test_selects.tcl
STAGE_SCRIPTS_eco := flow/clock_balance.tcl

layout_environment = LEVEL=$(1) OUT=$(BUILD)/$(1) THREADS=$(THREADS) \
	NETLIST=$(BUILD)/$(1)/synth.v SDC=$(SDC_FUNC_$(1)) SDC_SHIFT=$(SDC_SHIFT_$(1)) \
	EXTRA_LEFS='$(EXTRA_LEFS_$(1))' EXTRA_LIBS='$(EXTRA_LIBS_$(1))'

# $(call layout_rules,LEVEL,STAGE,INPUT): the stage output follows the stamp
# of its input, its script and the level's settings.
define layout_rules
$(BUILD)/$(1)/$(OUTPUT_$(2)).sha: FORCE | $(3) $(EXTRA_VIEWS_$(1))
	$$(call stamp,$(3) flow/$(2).tcl $(STAGE_SCRIPTS_$(2)) $(FLOW_COMMON) flow/$(1).cfg.tcl $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1)) $(EXTRA_VIEWS_$(1)),)

$(BUILD)/$(1)/$(OUTPUT_$(2)).odb: $(BUILD)/$(1)/$(OUTPUT_$(2)).sha | $(3)
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(2) of $(1)"
	@$(call layout_environment,$(1)) $$(call layout,flow/$(2).tcl,$(BUILD)/$(1)/logs/$(OUTPUT_$(2)).log)

$(BUILD)/$(1)/$(OUTPUT_$(2)).def: $(BUILD)/$(1)/$(OUTPUT_$(2)).odb

$(2)-$(1): $(BUILD)/$(1)/$(OUTPUT_$(2)).odb
.PHONY: $(2)-$(1)
endef

STAGE_INPUT_floorplan := synth.v
STAGE_INPUT_scan      := 1_floorplan.odb
STAGE_INPUT_pdn       := 2_scan.odb
STAGE_INPUT_place     := 3_pdn.odb
STAGE_INPUT_cts       := 4_place.odb
STAGE_INPUT_route     := 5_cts.odb
STAGE_INPUT_eco       := 6_route.odb
STAGE_INPUT_finish    := 6_eco.odb

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
    $(eval $(call layout_rules,$(level),$(stage),$(BUILD)/$(level)/$(STAGE_INPUT_$(stage))))))

# The last netlist of the flow is proved equal to the RTL as well, with
# scan held off. Its scan outputs are taken off a copy and off the
# reference, and the partitions' scan inputs are tied low as in the RTL.
define final_equivalence_rules
$(BUILD)/$(1)/equivalence_final/passed: $(BUILD)/$(1)/$(OUTPUT_$(FINAL_STAGE_$(1))).odb scripts/strip_scan.py
	@echo "equivalence of the $(FINAL_STAGE_$(1)) netlist of $(1)"
	@mkdir -p $(BUILD)/$(1)/equivalence_final
	python3 scripts/strip_scan.py $(BUILD)/$(1)/$(OUTPUT_$(FINAL_STAGE_$(1))).v \
	    $(BUILD)/$(1)/equivalence_final/stripped.v $(TOP_$(1)) $(BLACKBOXES_$(1))
	$$(call prove_equivalence,$(1),$(BUILD)/$(1)/equivalence_final/stripped.v,$$(realpath $(BUILD))/$(1),equivalence_final,--remove-port scan_out)
	touch $$@

equivalence-final-$(1): $(BUILD)/$(1)/equivalence_final/passed
.PHONY: equivalence-final-$(1)
endef

FINAL_STAGE_rake_carrier ?= finish
FINAL_STAGE_rake_top     ?= finish
$(foreach level,$(LEVELS),$(eval $(call final_equivalence_rules,$(level))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The finished DEF is streamed with the kit's cell and SRAM layouts, and at
# the top with the partition's GDS, into one flat-referenced GDS. The layer
# technology is written beside the DEF, since its LEF paths count from the
# DEF's folder and the vias are lost otherwise.
PYTHON_EXE   ?= /opt/eda/bin/python
KLAYOUT      ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_GDS     := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS     := $(foreach sram,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(sram).gds)
# Eight edge and corner cells of each SRAM's bit-cell kit are empty in the
# kit's own SRAM layouts.
GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr)
GDS_IN_rake_carrier := $(CELL_GDS) $(SRAM_GDS)
GDS_IN_rake_top     := $(CELL_GDS) $(SRAM_GDS) $(PARTITION_VIEWS)/rake_carrier.gds
GDS_LEFS_rake_carrier := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
GDS_LEFS_rake_top     := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(PARTITION_LEF)

define gds_rules
$(BUILD)/$(1)/7_finish.gds: $(BUILD)/$(1)/7_finish.odb $(GDS_IN_$(1))
	@echo "GDS of $(1)"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD)/$(1)/klayout.lyt \
	    --lef-files $(foreach lef,$(GDS_LEFS_$(1)),$$(abspath $(lef))) \
	    --reference-dir $(BUILD)/$(1) --map-files $(PLATFORM_DIR)/sg13g2.map > $(BUILD)/$(1)/logs/gds.log 2>&1
	QT_QPA_PLATFORM=offscreen GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) \
	    -rd in_def=$(BUILD)/$(1)/7_finish.def -rd in_files="$(GDS_IN_$(1))" \
	    -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(1)/logs/gds.log; exit 1; }

gds-$(1): $(BUILD)/$(1)/7_finish.gds
.PHONY: gds-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Hand-off views of a level: GDS, abstract, timing models by corner (each
# in a session of its own), netlist, parasitics and constraints.
#
# The top's timing views come from flow/views_flat.tcl, which times the
# partitions from their netlist and parasitics as flat timing does. Its
# layout session then writes the abstract, netlist and parasitics alone.
VIEW_CORNERS_rake_carrier := $(CORNERS)
VIEW_CORNERS_rake_top     := slow
FLAT_VIEW_CORNERS_rake_top := $(CORNERS)
FLAT_VIEW_INPUTS_rake_top := flow/views_flat.tcl $(BUILD)/rake_top/7_finish.v $(BUILD)/rake_carrier/7_finish.v \
    $(foreach corner,$(CORNERS),$(call CHECK_PARASITICS_rake_top,$(corner)))

define view_rules
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/7_finish.odb flow/views.tcl $(FLAT_VIEW_INPUTS_$(1))
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	@echo "views of $(1)"
	$(foreach corner,$(VIEW_CORNERS_$(1)),$(call layout_environment,$(1)) CORNER=$(corner) SDC_FOR_VIEWS=1 $$(call layout,flow/views.tcl,$(BUILD)/$(1)/logs/views_$(corner).log)
	)
	$(foreach corner,$(FLAT_VIEW_CORNERS_$(1)),LEVEL=$(1) CORNER=$(corner) DESIGN_DIR=$(BUILD)/$(1) PARTITION_DIR=$(BUILD)/rake_carrier \
	    SDC=$(SDC_FUNC_$(1)) VIEW_DIR=$(BUILD)/$(1)/views $$(call layout,flow/views_flat.tcl,$(BUILD)/$(1)/logs/views_flat_$(corner).log)
	)
	cp $(SDC_FUNC_$(1)) $(SDC_SHIFT_$(1)) $(BUILD)/$(1)/views/

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1).lef

# The layout's copy has a rule of its own: the top's layout reads the
# abstract and the timing views alone, and need not wait for the GDS.
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/7_finish.gds
	@mkdir -p $$(@D)
	cp $$< $$@

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).gds
.PHONY: views-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# Early views of the placed partition, from which the top is floorplanned
# and placed before the partition is routed: make PARTITION_VIEWS=... .
PLACED_VIEWS := $(BUILD)/rake_carrier/views_placed

$(PLACED_VIEWS)/rake_carrier.lef: $(BUILD)/rake_carrier/$(OUTPUT_place).odb flow/views.tcl
	@mkdir -p $(PLACED_VIEWS) $(BUILD)/rake_carrier/logs
	@echo "placed views of rake_carrier"
	for corner in $(CORNERS); do \
	    $(call layout_environment,rake_carrier) CORNER=$$corner SDC_FOR_VIEWS=1 VIEW_SOURCE=$(OUTPUT_place) VIEW_DIR=$(PLACED_VIEWS) \
	    $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(BUILD)/rake_carrier/logs/views_placed_$$corner.log flow/views.tcl > /dev/null; \
	done

$(PLACED_VIEWS)/rake_carrier_slow.lib $(PLACED_VIEWS)/rake_carrier_typ.lib $(PLACED_VIEWS)/rake_carrier_fast.lib: $(PLACED_VIEWS)/rake_carrier.lef

views-placed: $(PLACED_VIEWS)/rake_carrier.lef
.PHONY: views-placed

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# A picture of the finished layout, without the power grid, from OpenROAD.
define picture_rules
$(BUILD)/$(1)/7_finish.png: $(BUILD)/$(1)/7_finish.odb flow/picture.tcl
	LEVEL=$(1) OUT=$(BUILD)/$(1) STAGE=7_finish EXTRA_LEFS='$(EXTRA_LEFS_$(1))' QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

picture-$(1): $(BUILD)/$(1)/7_finish.png
.PHONY: picture-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The testbench checks, with coverage since the RTL freeze and mutants.
# The two levels run side by side, each on half the cores unless
# TEST_CORES_LEVEL says otherwise. SIGNOFF_FLAGS takes --record or
# --release for a whole run.
TEST_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_FLAGS ?=
TEST_CORES  ?= $(shell echo $$(( $(THREADS) / 2 > 1 ? $(THREADS) / 2 : 1 )))
TEST_CORES_rake_carrier ?= $(TEST_CORES)
TEST_CORES_rake_top     ?= $(TEST_CORES)

define signoff_rules
signoff-$(1): $(BUILD)/$(1)/7_finish.odb $(BUILD)/$(1)/7_finish.gds $(BUILD)/$(1)/synth.v
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS)

test-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only $(TEST_CHECKS) -j $(TEST_CORES_$(1)) --out $(BUILD)/signoff/$(1).test

early-$(1): $(BUILD)/$(1)/$(EARLY_INPUT_$(1))
	$(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/$(EARLY_INPUT_$(1)) --out $(BUILD)/signoff/$(1).early $(EARLY_FLAGS_$(1))

.PHONY: signoff-$(1) test-$(1) early-$(1)
endef

# The early runs judge the constraints on each level's placement.
CI_STAGE_rake_carrier  ?= place
CI_STAGE_rake_top      ?= place
EARLY_FLAGS_rake_top   := -D partition_views=$(PARTITION_VIEWS)
EARLY_INPUT_rake_carrier := $(if $(filter synth,$(CI_STAGE_rake_carrier)),synth.v,$(OUTPUT_$(CI_STAGE_rake_carrier)).def)
EARLY_INPUT_rake_top     := $(if $(filter synth,$(CI_STAGE_rake_top)),synth.v,$(OUTPUT_$(CI_STAGE_rake_top)).def)

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------
.PHONY: all synth place route views signoff test ci
all: route

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

place: $(foreach level,$(LEVELS),place-$(level))

route: $(foreach level,$(LEVELS),route-$(level))

views: $(foreach level,$(LEVELS),views-$(level))

# The partition is signed off first, because the top's run reads its
# report. The top's layout and the partition's own checks run beside the
# partition's sign-off, and the top's own checks beside the top's. Every
# step runs even after one has failed.
OWN_CHECKS_rake_carrier := check-floorplan-rake_carrier check-route-rake_carrier \
	equivalence-final-rake_carrier scan-rake_carrier timing-flat-rake_carrier \
	clocks-rake_carrier hold-buffers-rake_carrier latches-rake_carrier wide-partition \
	long-stall-partition
OWN_CHECKS_rake_top := check-floorplan-rake_top check-route-rake_top \
	equivalence-final-rake_top scan-rake_top xcheck reset-skew long-stall timing-flat-rake_top \
	clocks-rake_top hold-buffers-rake_top
OWN_CHECKS := $(OWN_CHECKS_rake_carrier) $(OWN_CHECKS_rake_top) ir-sum

signoff:
	status=0; \
	$(MAKE) views-rake_carrier || status=1; \
	$(MAKE) -k -j 3 signoff-rake_carrier gds-rake_top own-checks-rake_carrier || status=1; \
	$(MAKE) -k -j 2 signoff-rake_top own-checks-rake_top || status=1; \
	$(MAKE) ir-sum || status=1; \
	exit $$status

own-checks-rake_carrier:
	$(MAKE) -k $(OWN_CHECKS_rake_carrier)

own-checks-rake_top:
	$(MAKE) -k $(OWN_CHECKS_rake_top)

own-checks: $(OWN_CHECKS)
.PHONY: own-checks own-checks-rake_carrier own-checks-rake_top

# CI_NICE lowers the priority of work that runs beside CI's layout chain.
CI_NICE ?=

test:
	$(CI_NICE) $(MAKE) -j 2 $(foreach level,$(LEVELS),test-$(level))

# The floorplan check holds the placed design to the floorplan and scan
# targets.
check-floorplan-%: $(BUILD)/%/$(OUTPUT_place).def
	@mkdir -p $(BUILD)/$*/logs
	$(call layout_environment,$*) DEF=$< $(call layout,scripts/check_floorplan.tcl,$(BUILD)/$*/logs/check_floorplan.log)

# Cells that each layout stage added, by kind, from the stage DEFs
cell-growth-%: $(BUILD)/%/$(OUTPUT_finish).odb scripts/cell_growth.py
	python3 scripts/cell_growth.py $(BUILD)/$* $(CELL_LEF) $(SRAM_LEFS) --config flow/$*.cfg.tcl \
	    | tee $(BUILD)/$*/reports/cell_growth.txt

# The route check holds the router's markers, antenna nets and the
# extracted slack of the finished level to zero, less what signoff/pending
# lists.
check-route-%: $(BUILD)/%/$(OUTPUT_finish).odb scripts/check_route.py
	python3 scripts/check_route.py $* $(BUILD)/$* signoff/pending

# Scan shift through every chain of a level's finished netlist, and the
# four-state run of the top in which no output may be unknown after reset
# and every output must be judged.
scan-rake_carrier: $(BUILD)/rake_carrier/$(OUTPUT_finish).odb
	$(call scan_shift,rake_carrier)

scan-rake_top: $(BUILD)/rake_top/$(OUTPUT_finish).odb $(BUILD)/rake_carrier/$(OUTPUT_finish).odb
	$(call scan_shift,rake_top)

xcheck: $(BUILD)/rake_top/synth.v $(BUILD)/rake_top/$(OUTPUT_finish).odb $(BUILD)/rake_carrier/$(OUTPUT_finish).odb
	$(call x_check,rtl synth final)

# rst_host_n with one of the host link's reset trees forced ahead of the
# other, on the top's RTL. The forces reach inside the design, so this
# build of the top's bench stays out of sign-off's bench check.
reset-skew:
	$(call reset_skew)

# The boundaries parts that need four fingers on a chip-queue SRAM, on a
# copy of the partition's RTL and bench with twelve fingers. Sign-off's
# bench check builds the five fingers of the design alone.
wide-partition:
	$(call wide_partition)

# The long-code runs with output stalls of 256 windows or more, through
# which windows wait at the head of the long-code stage while the count
# comes round to their index: held (windows held with fingers running, and
# a window with a held window's index after it), idle (a window with the
# held window's index after the carrier has been idle) and lap (on every
# carrier, the first window started after the held ones, whose state is
# saved while they are still sent). Each takes minutes,
# so sign-off's bench check leaves them out. The bench is built once as that
# check builds it, from the top's design description with the kit's cell
# and SRAM models, into BUILD/long_stall. The simulator's own closing lines
# start with "- " and are passed over in finding the bench's last line.
VERILATOR           ?= verilator
LONG_STALL_OUT      := $(BUILD)/long_stall
LONG_STALL_MODELS   := -DFUNCTIONAL -DUNIT_DELAY= $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                       $(addprefix -v $(KIT_REF)/,sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                       sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                       $(foreach sram,$(SRAMS),sg13g2_sram/verilog/$(sram).v))
LONG_STALL_RUNS          := held idle lap
LONG_STALL_PLUSARGS_held := +test=longcode +stall=257
LONG_STALL_PLUSARGS_idle := +test=longcode +stall=256 +idle
LONG_STALL_PLUSARGS_lap  := +test=longcode +stall=257 +lap
LONG_STALL_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("designs/rake_top.json"))["clocks"][0]["period_ns"])')
bench_setting        = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(value if isinstance(value, str) else " ".join(value or []))' designs/$(1).json $(2) 2>/dev/null)

long-stall-bench:
	@mkdir -p $(LONG_STALL_OUT)
	@echo "long-stall bench of rake_top"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --timescale $(call bench_setting,rake_top,timescale) --top-module $(call bench_setting,rake_top,top) \
	    --Mdir $(LONG_STALL_OUT) -o long_stall $(addprefix -I,$(INCLUDES_rake_top) $(call bench_setting,rake_top,inc)) \
	    $(LONG_STALL_MODELS) $(RTL_rake_top) $(call bench_setting,rake_top,files) > $(LONG_STALL_OUT)/build.log 2>&1 \
	    || { tail -n 40 $(LONG_STALL_OUT)/build.log; exit 1; }

$(addprefix long-stall-,$(LONG_STALL_RUNS)): long-stall-%: long-stall-bench
	$(LONG_STALL_OUT)/long_stall $(LONG_STALL_PLUSARGS_$*) +period_ns=$(LONG_STALL_PERIOD) \
	    > $(LONG_STALL_OUT)/long_stall_$*.log 2>&1 || true
	@if grep -v '^- ' $(LONG_STALL_OUT)/long_stall_$*.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "PASS long_stall.rake_top: $(LONG_STALL_PLUSARGS_$*)"; \
	else \
	    tail -n 20 $(LONG_STALL_OUT)/long_stall_$*.log; \
	    echo "FAIL long_stall.rake_top: $(LONG_STALL_PLUSARGS_$*) did not end with BENCH PASS"; exit 1; \
	fi

long-stall: $(addprefix long-stall-,$(LONG_STALL_RUNS))

# The partition's stalls run through an output stall of 257 windows with
# two fingers 47 chips apart, so that the base window reaches the age limit
# and the late finger starts the newest discarded window after the retire
# of the held one has placed it. It runs past the lap in which a second
# discard of that index would drop a window, several million cycles, so
# sign-off's bench check leaves it out. The bench is built as that check
# builds it, from the partition's design description, into
# BUILD/rake_carrier/long_stall.
PARTITION_STALL_OUT      := $(BUILD)/rake_carrier/long_stall
PARTITION_STALL_PLUSARGS := +test=stalls +part=late +stall=257
PARTITION_STALL_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("designs/rake_carrier.json"))["clocks"][0]["period_ns"])')

long-stall-partition:
	@mkdir -p $(PARTITION_STALL_OUT)
	@echo "long-stall bench of rake_carrier"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --timescale $(call bench_setting,rake_carrier,timescale) --top-module $(call bench_setting,rake_carrier,top) \
	    --Mdir $(PARTITION_STALL_OUT) -o long_stall $(addprefix -I,$(INCLUDES_rake_carrier) $(call bench_setting,rake_carrier,inc)) \
	    $(LONG_STALL_MODELS) $(RTL_rake_carrier) $(call bench_setting,rake_carrier,files) > $(PARTITION_STALL_OUT)/build.log 2>&1 \
	    || { tail -n 40 $(PARTITION_STALL_OUT)/build.log; exit 1; }
	$(PARTITION_STALL_OUT)/long_stall $(PARTITION_STALL_PLUSARGS) +period_ns=$(PARTITION_STALL_PERIOD) \
	    > $(PARTITION_STALL_OUT)/long_stall.log 2>&1 || true
	@if grep -v '^- ' $(PARTITION_STALL_OUT)/long_stall.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "PASS long_stall.rake_carrier: $(PARTITION_STALL_PLUSARGS)"; \
	else \
	    tail -n 20 $(PARTITION_STALL_OUT)/long_stall.log; \
	    echo "FAIL long_stall.rake_carrier: $(PARTITION_STALL_PLUSARGS) did not end with BENCH PASS"; exit 1; \
	fi

.PHONY: scan-rake_carrier scan-rake_top xcheck reset-skew wide-partition long-stall long-stall-bench \
    $(addprefix long-stall-,$(LONG_STALL_RUNS)) long-stall-partition

# The IR-drop sum of both levels per rail, from the IR logs of each level's
# full sign-off run in BUILD/signoff.
ir-sum:
	python3 scripts/ir_sum.py $(BUILD)/signoff signoff/pending

.PHONY: ir-sum

# Every part runs under make -k. Each level is taken through detailed
# routing and finish, checked, and its last netlist proved equal to the
# RTL; the top is laid out on the routed partition's views. The project's
# own scan, four-state, flat timing, clock and hold-buffer checks run on
# the finished layouts. The IR-drop sum needs both levels' full sign-off
# runs and is left to make ir-sum.
#
# The longest part of CI is one chain: the partition's synthesis and
# layout, its abstract and timing views, the top's layout on them, the
# stitched parasitics and the top's flat checks. This make runs the chain
# itself. The bench checks and the partition's own checks run beside it,
# each in a make of its own at the priority that CI_NICE gives, once the
# files that they read are built; -o keeps those makes from touching what
# this one builds. The top's synthesis reads the partition's views if they
# exist when make starts, so it runs in the top's make, which starts once
# the views are built.
ci: test ci-rake_carrier ci-rake_top

CI_CHECKS_rake_carrier := early-rake_carrier equivalence-rake_carrier check-floorplan-rake_carrier \
	check-route-rake_carrier equivalence-final-rake_carrier scan-rake_carrier \
	timing-flat-rake_carrier clocks-rake_carrier hold-buffers-rake_carrier latches-rake_carrier \
	wide-partition long-stall-partition

CI_BUILT_rake_carrier := $(BUILD)/rake_carrier/synth.v $(BUILD)/rake_carrier/$(OUTPUT_place).def \
	$(BUILD)/rake_carrier/$(OUTPUT_finish).odb

ci-rake_carrier: $(CI_BUILT_rake_carrier)
	$(CI_NICE) $(MAKE) -k $(foreach file,$(CI_BUILT_rake_carrier),-o $(file)) \
	    $(CI_CHECKS_rake_carrier)

# Each mode of the top's clock check is a session of about five minutes,
# so both are started first, beside the others.
CI_BUILT_rake_top := $(PARTITION_LEF) $(BUILD)/rake_carrier/$(OUTPUT_finish).odb

ci-rake_top: $(CI_BUILT_rake_top)
	$(MAKE) -k $(foreach file,$(CI_BUILT_rake_top),-o $(file)) \
	    clocks-rake_top-func clocks-rake_top-shift early-rake_top equivalence-rake_top \
	    check-floorplan-rake_top check-route-rake_top equivalence-final-rake_top \
	    timing-flat-rake_top scan-rake_top xcheck reset-skew long-stall hold-buffers-rake_top

.PHONY: ci-rake_carrier ci-rake_top

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# What chip integration takes of each level, in build/handoff/LEVEL: the
# GDS (the top's holds the partitions' layouts), the abstract, the final
# netlist, a timing view and the parasitics of each corner, and the
# constraints of each mode with their port budgets resolved on the built
# tree. make handoff builds them and checks each timing view.
HANDOFF        := $(BUILD)/handoff
HANDOFF_MODES  := func shift
CHECKED_VIEWS  ?= $(HANDOFF)

define handoff_rules
$(BUILD)/$(1)/7_finish_slow.spef $(BUILD)/$(1)/7_finish_fast.spef: $(BUILD)/$(1)/7_finish.odb

# The typical corner's parasitics are the nominal extraction.
$(BUILD)/$(1)/7_finish_typ.spef: $(BUILD)/$(1)/7_finish.odb
	cp $(BUILD)/$(1)/7_finish.spef $$@

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/views/$(1).lef

# The views follow the layout tool's own settings for them too.
$(BUILD)/$(1)/views/$(1).lef: $(VIEW_TOOL_SETTINGS)

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/7_finish.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib): \
    $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef): $(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/7_finish_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# The constraints are read alone, without the functional ones that the
# layout stages load first.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc): $(HANDOFF)/$(1)/$(1).%.sdc: \
    constraints/$(1).%.sdc $(BUILD)/$(1)/7_finish.odb $(BUILD)/$(1)/7_finish_slow.spef flow/handoff_sdc.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	LEVEL=$(1) OUT=$(BUILD)/$(1) THREADS=$(THREADS) CORNER=slow MODE_SDC=$$< SDC_OUT=$$@ \
	    EXTRA_LEFS='$(EXTRA_LEFS_$(1))' EXTRA_LIBS='$(EXTRA_LIBS_$(1))' \
	    $$(call layout,flow/handoff_sdc.tcl,$(BUILD)/$(1)/logs/handoff_$$*_sdc.log)

HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
    $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)

handoff-$(1): $$(HANDOFF_FILES_$(1))
.PHONY: handoff-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Each timing view against flat timing of its level's final netlist and
# parasitics at its corner, one session a corner. CHECKED_VIEWS names
# another folder of views to check.

# OpenSTA's timing models of each level from the files that flat timing
# reads, one session a corner, beside the layout tool's views. They lack
# early clock-to-output arcs and are not handed off.
CHECK_NETLISTS_rake_carrier := $(BUILD)/rake_carrier/7_finish.v
CHECK_NETLISTS_rake_top     := $(BUILD)/rake_top/7_finish.v $(BUILD)/rake_carrier/7_finish.v

define timing_view_rule
$(BUILD)/$(1)/timing/$(1)_$(2).lib: $(CHECK_NETLISTS_$(1)) $(call CHECK_PARASITICS_$(1),$(2)) $(SDC_FUNC_$(1)) \
    flow/timing_view.tcl scripts/check_common.tcl
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	@echo "timing view of $(1), $(2) corner"
	$(call check_environment,$(1)) CORNER=$(2) VIEW_DIR=$$(@D) \
	    $(STA_COMMAND) -threads $(CHECK_THREADS) -no_splash -exit flow/timing_view.tcl \
	    > $(BUILD)/$(1)/logs/timing_view_$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(1)/logs/timing_view_$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call timing_view_rule,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval timing-views-$(level): $(foreach corner,$(CORNERS),$(BUILD)/$(level)/timing/$(level)_$(corner).lib)))
.PHONY: $(foreach level,$(LEVELS),timing-views-$(level))

define view_check_rule
check-views-$(1)-$(2): $(CHECKED_VIEWS)/$(1)/$(1)_$(2).lib $(call CHECK_PARASITICS_$(1),$(2)) $(CHECK_INPUTS_$(1))
	@mkdir -p $(CHECK_BUILD)/$(1)/checks
	status=0; $(call check_environment,$(1)) CORNER=$(2) VIEW=$(CHECKED_VIEWS)/$(1)/$(1)_$(2).lib \
	    $(STA_COMMAND) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_views.tcl > $(CHECK_BUILD)/$(1)/checks/views.$(1).$(2).log 2>&1 \
	    || status=$$$$?; cat $(CHECK_BUILD)/$(1)/checks/views.$(1).$(2).log; exit $$$$status

.PHONY: check-views-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call view_check_rule,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval check-views-$(level): $(foreach corner,$(CORNERS),check-views-$(level)-$(corner))))

check-views: $(foreach level,$(LEVELS),check-views-$(level))

handoff: $(foreach level,$(LEVELS),handoff-$(level))
	$(MAKE) -k check-views

.PHONY: check-views $(foreach level,$(LEVELS),check-views-$(level)) handoff
