# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode, resolved on the finished level
# ============================================================================

set stage_input 7_finish
source [file dirname [file normalize [info script]]]/load.tcl
read_spef $::env(OUT)/7_finish_$::env(CORNER).spef

# Port budgets count from the tree's mean arrival, so the constraints are
# read once the clocks propagate and written with their reference pins.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(SDC_OUT)
