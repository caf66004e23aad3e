# ============================================================================
# check_clocks.tcl
# Insertion delay, skew and the scheduled SRAM clocks
# ============================================================================

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# Mode func at both corners. No clock is generated, so one session can
# hold both corners without mixing their latencies.
set check_key clocks
require_environment {LEVEL OUT}
set check_key clocks.$::env(LEVEL)
set corners {slow fast}
load_flat_design $corners func

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set insertion_limit  5.1
set skew_limit       0.6
set offset_limit     1.2
set offset_intent    0.65
set offset_band      0.25

# Scheduled groups: SRAM master and the number of its scheduled clock pins
# in each partition. The pin names are those that the flow's schedule
# hangs early.
set scheduled_groups [list \
    chip_queue  $::env(SRAM_WEST_MASTER)  3 \
    deskew      $::env(SRAM_EAST_MASTER)  8]
set scheduled_pin_names $::env(CLOCK_SCHEDULE_PINS)

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Early and late arrival of the clock's rising source edge at a pin, at one
# corner with derates. Behind an inverted clock that edge arrives as a fall.
proc source_rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set pattern "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)$"
    foreach line [split $text "\n"] {
        if {![regexp $pattern [string trim $line] -> rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
            return [list $rise_early $rise_late]
        }
        if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
            return [list $fall_early $fall_late]
        }
    }
    return {}
}

proc middle {arrival} {
    return [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Flip-flops and latches of every level, by clock and corner. SRAMs are
# scheduled and clock gates pass the clock on, so neither counts.
set flip_flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flip_flops [get_full_name $pin] 1
}
set arrivals {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $macro_masters || [get_property $cell is_clock_gate]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {$clocks eq {}} {
        incr unclocked
        continue
    }
    set name [get_full_name $pin]
    foreach clock $clocks {
        set clock [get_name $clock]
        foreach corner $corners {
            set arrival [source_rise_arrival $pin $clock $corner]
            if {$arrival eq {}} {
                cannot_run "unparsed arrival of $clock at $name, corner $corner"
            }
            dict set arrivals $clock $corner $name $arrival
        }
    }
}
foreach clock [all_clocks] {
    if {![dict exists $arrivals [get_name $clock]]} {
        cannot_run "clock [get_name $clock] reaches no register"
    }
}

# SRAM clock pins of each scheduled group, by partition instance. The
# partition alone is its own and only instance.
set instances [expr {$partition_instances ne {} ? $partition_instances : [list $level]}]
set sram_pins {}
foreach {group master expected} $scheduled_groups {
    foreach instance $instances {
        dict set sram_pins $instance $group {}
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        set cell_name [get_full_name $cell]
        set instance [expr {$partition_instances ne {} ? [lindex [split $cell_name /] 0] : $level}]
        if {![dict exists $sram_pins $instance]} {
            cannot_run "SRAM $cell_name lies outside every partition instance"
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin name] in $scheduled_pin_names} {
                dict set sram_pins $instance $group [concat [dict get $sram_pins $instance $group] $pin]
            }
        }
    }
    foreach instance $instances {
        set found [llength [dict get $sram_pins $instance $group]]
        if {$found != $expected} {
            cannot_run "$instance has $found $group SRAM clock pins ($scheduled_pin_names of $master), not $expected"
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Insertion is the latest arrival at a register or SRAM clock pin, late
# and derated. Skew is the spread of the registers' arrivals, each taken
# midway between early and late, which removes the derates.
file mkdir $::env(OUT)
set report $::env(OUT)/clocks.$level.rpt
set channel [open $report w]
puts $channel "Clock arrival of $level, flat, mode func, propagated (ns)"
puts $channel "Insertion: latest late arrival at a register or scheduled SRAM clock pin."
puts $channel "Skew: spread of the registers' arrivals midway between early and late."
puts $channel "Registers without a clock: $unclocked"
puts $channel ""
set row "%-10s %-6s %9s %9s %9s %9s %9s %10s  %s"
puts $channel [format $row Clock Corner Registers Earliest Mean Latest Skew Insertion "Latest pin"]
puts $channel [string repeat - 110]

foreach clock [lsort [dict keys $arrivals]] {
    foreach corner $corners {
        set middles {}
        set latest 0.0
        set latest_pin {}
        dict for {name arrival} [dict get $arrivals $clock $corner] {
            lappend middles [middle $arrival]
            if {[lindex $arrival 1] > $latest} {
                set latest [lindex $arrival 1]
                set latest_pin $name
            }
        }
        foreach instance $instances {
            foreach pin [concat {*}[dict values [dict get $sram_pins $instance]]] {
                set arrival [source_rise_arrival $pin $clock $corner]
                if {$arrival ne {} && [lindex $arrival 1] > $latest} {
                    set latest [lindex $arrival 1]
                    set latest_pin [get_full_name $pin]
                }
            }
        }
        set earliest [tcl::mathfunc::min {*}$middles]
        set last     [tcl::mathfunc::max {*}$middles]
        set skew     [expr {$last - $earliest}]
        puts $channel [format $row $clock $corner [llength $middles] [format %.3f $earliest] \
                           [format %.3f [mean $middles]] [format %.3f $last] [format %.3f $skew] \
                           [format %.3f $latest] $latest_pin]
        judge $check_key.insertion.$clock.$corner [expr {$latest <= $insertion_limit}] \
            [format "%.3f ns at %s" $latest $latest_pin] "at most $insertion_limit ns"
        judge $check_key.skew.$clock.$corner [expr {$skew <= $skew_limit}] \
            [format "%.3f ns over %d registers, %.3f to %.3f ns" $skew [llength $middles] $earliest $last] \
            "at most $skew_limit ns"
    }
}
close $channel

# ----------------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------------
# The offset of an SRAM clock pin is the mean clk_core arrival at its own
# partition's flip-flops less the arrival at the pin, both midway between
# early and late. The table latches sit behind row clock gates and are
# left out of the mean, as the flow's schedule and the port budgets leave
# them out.
set core clk_core
if {![dict exists $arrivals $core]} {
    cannot_run "no register of $core found"
}
set offsets {}
foreach instance $instances {
    set prefix [expr {$partition_instances ne {} ? "$instance/" : ""}]
    foreach corner $corners {
        set middles {}
        dict for {name arrival} [dict get $arrivals $core $corner] {
            if {[string match $prefix* $name] && [dict exists $flip_flops $name]} {
                lappend middles [middle $arrival]
            }
        }
        if {$middles eq {}} {
            cannot_run "$instance has no $core flip-flop"
        }
        set register_mean [mean $middles]
        foreach {group master expected} $scheduled_groups {
            foreach pin [dict get $sram_pins $instance $group] {
                set name [get_full_name $pin]
                set arrival [source_rise_arrival $pin $core $corner]
                if {$arrival eq {}} {
                    cannot_run "no arrival of $core at $name, corner $corner"
                }
                set achieved [middle $arrival]
                lappend offsets [list $instance $group $corner $name $register_mean $achieved \
                                     [expr {$register_mean - $achieved}]]
            }
        }
    }
}

foreach corner $corners {
    set rows [lsearch -all -inline -exact -index 2 $offsets $corner]
    set values [lmap item $rows {lindex $item 6}]
    set groups {}
    foreach {group master expected} $scheduled_groups {
        set group_values [lmap item [lsearch -all -inline -exact -index 1 $rows $group] {lindex $item 6}]
        lappend groups [format "%s %.3f to %.3f ns" $group \
                            [tcl::mathfunc::min {*}$group_values] [tcl::mathfunc::max {*}$group_values]]
    }
    set largest [tcl::mathfunc::max {*}$values]
    set smallest [tcl::mathfunc::min {*}$values]
    set miss [expr {max($largest - $offset_intent, $offset_intent - $smallest)}]
    judge $check_key.offset.$corner [expr {$largest <= $offset_limit}] \
        [format "largest %.3f ns over %d pins (%s)" $largest [llength $values] [join $groups {, }]] \
        "at most $offset_limit ns"
    judge $check_key.schedule.$corner [expr {$miss <= $offset_band}] \
        [format "worst miss %.3f ns, offsets %.3f to %.3f ns" $miss $smallest $largest] \
        "within $offset_band ns of $offset_intent ns"
}

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------
# Intended arrival is the partition's mean flip-flop arrival less the
# intent, and the allowed arrivals lie within the band around it.
set schedule $::env(OUT)/skew_schedule.$level.rpt
set channel [open $schedule w]
puts $channel "Skew schedule of $level: intended against achieved clk_core arrival (ns)"
puts $channel [format "Intent %.2f ns early at both corners, within %.2f ns, at most %.2f ns" \
                   $offset_intent $offset_band $offset_limit]
puts $channel "Arrivals midway between early and late, from the clk_core port, flat over all levels."
puts $channel ""
set row "%-12s %-11s %-6s %4s %9s %9s %13s %13s %13s %7s"
puts $channel [format $row Instance Group Corner Pins Flip-flop Intended Allowed Achieved Achieved Miss]
puts $channel [format $row "" "" "" "" mean arrival arrival arrival offset ""]
puts $channel [string repeat - 111]
foreach instance $instances {
    foreach {group master expected} $scheduled_groups {
        foreach corner $corners {
            set rows [lsearch -all -inline -exact -index 2 \
                          [lsearch -all -inline -exact -index 1 \
                               [lsearch -all -inline -exact -index 0 $offsets $instance] $group] $corner]
            set achieved [lmap item $rows {lindex $item 5}]
            set values   [lmap item $rows {lindex $item 6}]
            set register_mean [lindex $rows 0 4]
            set least    [tcl::mathfunc::min {*}$values]
            set largest  [tcl::mathfunc::max {*}$values]
            set miss [expr {abs($largest - $offset_intent) > abs($least - $offset_intent) ?
                            $largest - $offset_intent : $least - $offset_intent}]
            set intended [expr {$register_mean - $offset_intent}]
            puts $channel [format $row $instance $group $corner [llength $rows] \
                               [format %.3f $register_mean] [format %.3f $intended] \
                               [format "%.3f %.3f" [expr {$intended - $offset_band}] [expr {$intended + $offset_band}]] \
                               [format "%.3f %.3f" [tcl::mathfunc::min {*}$achieved] [tcl::mathfunc::max {*}$achieved]] \
                               [format "%.3f %.3f" $least $largest] [format %+.3f $miss]]
        }
    }
}

puts $channel ""
puts $channel "Each scheduled SRAM clock pin"
puts $channel ""
set row "%-64s %-6s %9s %9s %9s %7s"
puts $channel [format $row Pin Corner Intended Achieved Offset Miss]
puts $channel [string repeat - 109]
foreach item [lsort -index 3 [lsort -index 2 -decreasing $offsets]] {
    lassign $item instance group corner name register_mean achieved offset
    puts $channel [format $row $name $corner [format %.3f [expr {$register_mean - $offset_intent}]] \
                       [format %.3f $achieved] [format %.3f $offset] [format %+.3f [expr {$offset - $offset_intent}]]]
}
close $channel
puts "reports $report $schedule"

finish
