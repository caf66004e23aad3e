# ============================================================================
# latch_timing.tcl
# Time borrowed by the table latches, and paths leaving them
# ============================================================================

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set check_key latches
require_environment {LEVEL CORNER OUT}
set corner $::env(CORNER)
set check_key latches.$::env(LEVEL).$corner
load_flat_design $corner func

# ----------------------------------------------------------------------------
# Latch groups
# ----------------------------------------------------------------------------
# The groups are the latch arrays of the slot and mask tables.
set groups {slot_table *u_slot_table* mask_table *u_mask_table*}
set latches [all_registers -level_sensitive]
if {[llength $latches] == 0} {
    cannot_run "no latch found"
}

file mkdir $::env(OUT)
set report $::env(OUT)/latch_timing.$level.$corner.rpt
set channel [open $report w]
puts $channel "Table latches of $level, mode func, corner $corner"
puts $channel [format "%-12s %8s %14s %14s %16s %16s" group latches \
                   "borrow max" "borrow paths" "out setup WNS" "out hold WNS"]

foreach {group pattern} $groups {
    set cells {}
    foreach latch $latches {
        if {[string match $pattern [get_full_name $latch]]} {
            lappend cells $latch
        }
    }
    if {[llength $cells] == 0} {
        cannot_run "no latch of group $group"
    }
    set data_pins [get_pins -of_objects $cells -filter "direction==input && is_clock==0"]

    # Borrowed time of the paths that end at the latches. The full report
    # gives it per path as the increment on its "time borrowed from
    # endpoint" line.
    with_output_to_variable borrow_text \
                  [list report_checks -path_delay max -to $data_pins -group_path_count 100000 \
                       -endpoint_path_count 1 -format full -digits 4]
    set borrow_max 0.0
    set borrowing 0
    foreach line [split $borrow_text "\n"] {
        if {[regexp {time borrowed from endpoint} $line]} {
            if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+time borrowed from endpoint\s*$} $line -> value]} {
                cannot_run "unparsed borrow line: $line"
            }
            incr borrowing
            set borrow_max [expr {max($borrow_max, $value)}]
        }
    }

    # Paths that leave the latches
    set figures {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -from $cells -path_delay $side -sort_by_slack \
                              -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            cannot_run "no $side path leaves group $group"
        }
        lappend figures [get_property $path slack] [get_full_name [get_property $path endpoint]]
    }
    lassign $figures setup_slack setup_end hold_slack hold_end
    puts $channel [format "%-12s %8d %14.4f %14d %16.4f %16.4f" $group [llength $cells] \
                       $borrow_max $borrowing $setup_slack $hold_slack]
    puts $channel "             worst setup endpoint $setup_end"
    puts $channel "             worst hold endpoint  $hold_end"

    judge $check_key.$group.setup [expr {$setup_slack >= 0.0}] \
        [format "%.4f ns leaving %d latches, %.4f ns borrowed at most" $setup_slack [llength $cells] $borrow_max] \
        "at least 0 ns"
    judge $check_key.$group.hold [expr {$hold_slack >= 0.0}] \
        [format "%.4f ns leaving %d latches" $hold_slack [llength $cells]] "at least 0 ns"
}
close $channel

# Worst paths out of every latch, for the record
report_checks -path_delay max -from $latches -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 4 >> $report
report_checks -path_delay min -from $latches -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 4 >> $report
puts "report $report"

finish
