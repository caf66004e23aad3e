# ============================================================================
# flat_timing.tcl
# Setup and hold across the hierarchy, timed flat
# ============================================================================

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
source [file join [file dirname [file normalize [info script]]] select_slews.tcl]

# One mode and one corner a session, as sign-off times them
set check_key timing
require_environment {LEVEL MODE CORNER OUT}
set mode    $::env(MODE)
set corner  $::env(CORNER)
set check_key timing.$::env(LEVEL).$mode.$corner
load_flat_design $corner $mode

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Recovery and removal count with setup and hold.
file mkdir $::env(OUT)
set report $::env(OUT)/flat_timing.$level.$mode.$corner.rpt
set channel [open $report w]
puts $channel "Flat timing of $level, mode $mode, corner $corner"
puts $channel "constraints  $sdc"
puts $channel "netlists     [join $netlists {, }]"
puts $channel "parasitics   [join $spef_files {, }]"
puts $channel "partitions   [expr {$partition_instances ne {} ? $partition_instances : "none"}]"
close $channel

set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
    cannot_run "no timing endpoint found"
}

foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {![string is double -strict $worst] || abs($worst) >= 1e29} {
        cannot_run "no $check path is timed"
    }
    set total    [total_negative_slack -$side]
    set failing  [sta::endpoint_violation_count $side]
    set figure   [format "WNS %.4f ns, TNS %.4f ns, %d of %d endpoints failing" \
                      $worst $total $failing $endpoints]
    judge $check_key.$check [expr {$worst >= 0.0}] $figure "at least 0 ns"

    # Worst endpoints and paths of each group, then every failing endpoint.
    # A latch that borrows time ends its path at a slack of exactly 0, so
    # the least slack above 0 is given as well.
    set channel [open $report a]
    puts $channel "\n$check: $figure"
    set next [lindex [find_timing_paths -path_delay $side -slack_min 1e-6 -sort_by_slack \
                          -group_path_count 1 -endpoint_path_count 1] 0]
    if {$next ne ""} {
        puts $channel [format "$check: least slack above 0 is %.4f ns at %s" \
                           [get_property $next slack] [get_full_name [get_property $next endpoint]]]
    }
    close $channel
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 4 >> $report
    if {$failing > 0} {
        set channel [open $report a]
        puts $channel "\n$check: failing endpoints, at most 1000 a group"
        close $channel
        report_checks -path_delay $side -slack_max -1e-6 -group_path_count 1000 -endpoint_path_count 1 \
            -format end -digits 4 >> $report
    }
}

# Clock selects of the levels that drive them from test_mode
if {[info exists ::env(TEST_SELECT_PINS)]} {
    judge_select_slews $check_key.selects test_mode $report
}
puts "report $report"

finish
