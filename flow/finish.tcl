# ============================================================================
# finish.tcl
# Fill, extraction, timing and the stage's netlist
# ============================================================================

set stage_input 6_eco
source [file dirname [file normalize [info script]]]/load.tcl
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Fill cells only: the kit's decap cells break Metal1 spacing beside
# routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
save_stage 7_finish
write_verilog $::env(OUT)/7_finish.v
extract_corners 7_finish
add_shift_mode 7_finish

report_worst_slack -max
report_worst_slack -min
report_tns -max

# Slack after extraction, for the stage check
set metrics [open $::env(OUT)/reports/7_finish_metrics.txt w]
puts $metrics [format "setup_slack_ns    %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $metrics [format "setup_tns_ns      %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $metrics [format "hold_slack_ns     %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $metrics
report_checks -path_delay max -corner slow -format full_clock_expanded > $::env(OUT)/reports/7_finish_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $::env(OUT)/reports/7_finish_hold.rpt
report_checks -path_delay min -corner shift_slow -format full_clock_expanded > $::env(OUT)/reports/7_finish_shift_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
