# ============================================================================
# views.tcl
# Abstract, timing view and netlist of a finished level
# ============================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
if {![info exists ::env(CORNER)]} {
    error "environment variable CORNER is not set"
}
# The placed database gives early views, from which the top is placed
# before the partition is routed.
set stage_input [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "7_finish"}]
source [file dirname [file normalize [info script]]]/load.tcl
if {[info exists ::env(VIEW_TOOL_SETTINGS)]} {
    source $::env(VIEW_TOOL_SETTINGS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$::env(OUT)/views"}]
file mkdir $views
if {$stage_input eq "7_finish"} {
    extract_corners views_$::env(CORNER)
} else {
    estimate_parasitics -placement
}
# A level with partitions gets its timing views from views_flat.tcl, which
# times the partitions from their netlist rather than their own views.
if {![info exists ::env(PARTITION_MASTER)]} {
    write_timing_model -corner $::env(CORNER) -library_name $::env(DESIGN_NAME)_$::env(CORNER) \
        $views/$::env(DESIGN_NAME)_$::env(CORNER).lib
}

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    write_verilog $views/$::env(DESIGN_NAME).v
    if {$stage_input eq "7_finish"} {
        file copy -force $::env(OUT)/views_slow.spef $views/$::env(DESIGN_NAME).spef
    }
}
