# ============================================================================
# cts.tcl
# Clock tree, then setup and hold repair
# ============================================================================

set stage_input 4_place
source [file dirname [file normalize [info script]]]/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/clock_schedule.tcl
source [file dirname [file normalize [info script]]]/clock_balance.tcl
schedule_detach

# The tree builder may copy a clock mux to split its load, and the copy's
# select then lies outside the test_mode chain, so the muxes whose selects
# the chain drives are kept while the tree is built.
set clock_muxes {}
if {[info exists ::env(TEST_SELECT_PINS)]} {
    set clock_muxes [lmap pin $::env(TEST_SELECT_PINS) {string range $pin 0 [expr {[string last / $pin] - 1}]}]
    set_dont_touch $clock_muxes
}

# The kit's fanout limit of 8 binds the tree too, so no leaf cluster may be
# larger. A fixed distance between buffers gave a partition 25 levels and
# 3.5 ns of insertion, and 1.6 ns without it, so the builder spaces its
# buffers by slew alone.
clock_tree_synthesis \
    -buf_list                  $::env(CTS_BUF_LIST) \
    -root_buf                  $::env(CTS_ROOT_BUF) \
    -sink_clustering_size      $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew                  $::env(CTS_MAX_SKEW)
if {$clock_muxes ne {}} {
    unset_dont_touch $clock_muxes
}

# Port budgets count from the mean arrival of the built tree, which the
# constraints compute once they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
if {[info exists ::env(TEST_SELECT_PINS)]} {
    source [file dirname [file normalize [info script]]]/test_selects.tcl
    drive_test_selects
}
join_region_buffers
detailed_placement
delay_partition_clocks
schedule_attach
balance_test_clock

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
join_region_buffers
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -corner slow -format full_clock_expanded > $::env(OUT)/reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded > $::env(OUT)/reports/5_cts_hold.rpt
report_design_area

save_stage 5_cts
