# ============================================================================
# synth.tcl
# Gate-level synthesis of one level
# ============================================================================

set top  $::env(SYNTH_TOP)
set out  $::env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first Liberty file sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Scan flip-flops, delay cells, tri-state drivers and the plain clock gate
# enter the netlist only by instance or by the layout's own steps. The
# table latches are inferred from rake_latch and map to sg13g2_dlhq_1,
# the one latch left free.
set_dont_use {
    sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}

# The library bars its scan clock gate, which is the only gate inferred here.
unset_dont_use sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names, polarity and twins, so the equivalence and
# RTL checks pair every flip-flop with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# Inferred gates get their test enable from the scan step of the layout.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set channel [open $::env(SYNTH_FILE_LIST)]
set files [split [string trim [read $channel]] "\n"]
close $channel

set options [list -top $top]
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$files

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The layout estimate alone let area recovery rebuild pipelined adders as
# ripple chains that the timer then missed by up to 1 ns; a 25% derate on
# the estimate keeps the margin that placement and scan take.
set_layout_estimate -figures {derate 0.25}
synthesize -stages $out/synth_stages
write_netlist $out/synth.v

# Hints for the equivalence check, with the stages and the inferred gates
write_hints $out/synth_hints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                 > $out/reports/synth_results.txt
report_cell_usage -flat        > $out/reports/synth_cells.txt
report_checks -path_count 20   > $out/reports/synth_paths.txt
report_wns                     > $out/reports/synth_wns.txt
report_tns                     > $out/reports/synth_tns.txt
report_check_types -violators  > $out/reports/synth_checks.txt
report_memories                > $out/reports/synth_memories.txt
