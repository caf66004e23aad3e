# ============================================================================
# check_clocks.tcl
# Insertion delay, skew and the scheduled SRAM clocks
# ============================================================================

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# Both corners in one session, for the mode that MODE names (func by
# default). No clock is generated, so the corners' latencies do not mix.
# The scheduled SRAM clocks are judged in func only.
set check_key clocks
require_environment {LEVEL OUT}
set check_key clocks.$::env(LEVEL)
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set corners {slow fast}
load_flat_design $corners $mode

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set insertion_limit  5.1
set skew_limit       0.6
set offset_limit     1.2
set offset_band      0.25

# Scheduled groups as the flow builds them (name, SRAM master, clock pins,
# intent), and the number of scheduled pins that each partition must have
set expected_pins {chip_queue 3 deskew 8}
set scheduled_groups {}
foreach group $::env(CLOCK_SCHEDULE_GROUPS) {
    lassign $group group_name master pin_names intent
    if {![dict exists $expected_pins $group_name]} {
        cannot_run "unknown scheduled group $group_name"
    }
    lappend scheduled_groups $group_name $master $pin_names $intent
}
if {[llength $scheduled_groups] / 4 != [dict size $expected_pins]} {
    cannot_run "the layout settings schedule [expr {[llength $scheduled_groups] / 4}] groups, not [dict size $expected_pins]"
}
foreach {group_name master pin_names intent} $scheduled_groups {
    if {![string is double -strict $intent] || $intent <= 0.0 || $intent > $offset_limit} {
        cannot_run "intent $intent of $group_name lies outside 0 to $offset_limit ns"
    }
}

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
foreach {group master pin_names intent} $scheduled_groups {
    set expected [dict get $expected_pins $group]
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
            if {[get_property $pin name] in $pin_names} {
                dict set sram_pins $instance $group [concat [dict get $sram_pins $instance $group] $pin]
            }
        }
    }
    foreach instance $instances {
        set found [llength [dict get $sram_pins $instance $group]]
        if {$found != $expected} {
            cannot_run "$instance has $found $group SRAM clock pins ($pin_names of $master), not $expected"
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
set report $::env(OUT)/clocks.$level.[expr {$mode eq "func" ? "rpt" : "$mode.rpt"}]
set channel [open $report w]
puts $channel "Clock arrival of $level, flat, mode $mode, propagated (ns)"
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
if {$mode ne "func"} {
    puts "report $report"
    finish
}
set core clk_core
if {![dict exists $arrivals $core]} {
    cannot_run "no register of $core found"
}
set offsets {}
set register_means {}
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
        dict set register_means $instance $corner [list $register_mean [llength $middles]]
        foreach {group master pin_names intent} $scheduled_groups {
            foreach pin [dict get $sram_pins $instance $group] {
                set name [get_full_name $pin]
                set arrival [source_rise_arrival $pin $core $corner]
                if {$arrival eq {}} {
                    cannot_run "no arrival of $core at $name, corner $corner"
                }
                set achieved [middle $arrival]
                lappend offsets [list $instance $group $corner $name $register_mean $achieved \
                                     [expr {$register_mean - $achieved}] $intent]
            }
        }
    }
}

foreach corner $corners {
    set rows [lsearch -all -inline -exact -index 2 $offsets $corner]
    set values [lmap item $rows {lindex $item 6}]
    set ranges {}
    foreach {group master pin_names intent} $scheduled_groups {
        set group_values [lmap item [lsearch -all -inline -exact -index 1 $rows $group] {lindex $item 6}]
        lappend ranges [format "%s %.3f to %.3f ns" $group \
                            [tcl::mathfunc::min {*}$group_values] [tcl::mathfunc::max {*}$group_values]]
    }
    set largest [tcl::mathfunc::max {*}$values]
    judge $check_key.offset.$corner [expr {$largest <= $offset_limit}] \
        [format "largest %.3f ns over %d pins (%s)" $largest [llength $values] [join $ranges {, }]] \
        "at most $offset_limit ns"
}

# Each group against its own intent at each corner
foreach {group master pin_names intent} $scheduled_groups {
    foreach corner $corners {
        set values [lmap item [lsearch -all -inline -exact -index 2 \
                                   [lsearch -all -inline -exact -index 1 $offsets $group] $corner] {lindex $item 6}]
        set smallest [tcl::mathfunc::min {*}$values]
        set largest [tcl::mathfunc::max {*}$values]
        set miss [expr {max($largest - $intent, $intent - $smallest)}]
        judge $check_key.schedule.$group.$corner [expr {$miss <= $offset_band}] \
            [format "worst miss %.3f ns, offsets %.3f to %.3f ns over %d pins" \
                 $miss $smallest $largest [llength $values]] \
            "within $offset_band ns of $intent ns"
    }
}

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------
# Written as reStructuredText, to be included in the floorplan document.
# Intended arrival is the flip-flop mean less the intent, and the margin
# is what is left of the band at the worse corner.
proc rst_table {channel header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set i 0
        foreach cell $row {
            lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
            incr i
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $channel $rule
    foreach line [concat [list $header] [list {}] $rows] {
        if {$line eq {}} {
            puts $channel $rule
            continue
        }
        set cells {}
        set i 0
        foreach cell $line {
            lappend cells [format "%-[lindex $widths $i]s" $cell]
            incr i
        }
        puts $channel [string trimright [join $cells "  "]]
    }
    puts $channel $rule
}

proc rst_paragraph {channel text} {
    set line ""
    foreach word $text {
        if {$line ne "" && [string length "$line $word"] > 76} {
            puts $channel $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    puts $channel $line
}

set commit unknown
catch {set commit [exec git -C $root describe --always --dirty --abbrev=7]}
set schedule $::env(OUT)/skew_schedule.$level.rst
set channel [open $schedule w]
puts $channel ".. Generated by scripts/check_clocks.tcl (make clocks-$level), checkout $commit,"
puts $channel ".. from [join [lmap file $netlists {file tail $file}] {, }] and the extracted parasitics"
puts $channel ".. [join [lmap file $spef_files {file tail $file}] {, }]. Not to be edited by hand."
puts $channel ""
rst_paragraph $channel "Every offset is counted from the mean clk_core arrival at the flip-flops\
    of its own partition, which is given in the following table. Arrivals are taken midway\
    between early and late, from the clk_core port, with the extracted wires of the slow\
    corner (maximum RC) and the fast corner (minimum RC)."
puts $channel ""
set rows {}
foreach instance $instances {
    foreach corner $corners {
        lassign [dict get $register_means $instance $corner] register_mean count
        lappend rows [list $instance $corner $count [format %.3f $register_mean]]
    }
}
rst_table $channel {Instance Corner Flip-flops {Mean arrival (ns)}} $rows

foreach {group master pin_names intent} $scheduled_groups {
    set low [expr {max(0.0, $intent - $offset_band)}]
    set high [expr {$intent + $offset_band}]
    puts $channel ""
    rst_paragraph $channel [format "The %s group (%s of %s) is intended %.2f ns early, so each\
        offset must lie between %.2f and %.2f ns at both corners. Its pins are listed in the\
        following table." [string map {_ -} $group] [join $pin_names " and "] $master $intent \
                                $low $high]
    puts $channel ""
    set rows {}
    foreach item [lsort -index 3 [lsearch -all -inline -exact -index 1 $offsets $group]] {
        lassign $item instance item_group corner name register_mean achieved offset
        dict set by_pin $name $corner [list [expr {$register_mean - $intent}] $achieved $offset]
    }
    foreach name [lsort [dict keys $by_pin]] {
        set margin $offset_band
        set cells [list "``$name``"]
        foreach corner $corners {
            lassign [dict get $by_pin $name $corner] intended achieved offset
            lappend cells [format %.3f $intended] [format %.3f $achieved] [format %.3f $offset]
            set margin [expr {min($margin, $offset_band - abs($offset - $intent))}]
        }
        lappend cells [format %+.3f $margin]
        lappend rows $cells
    }
    unset by_pin
    rst_table $channel [list {SRAM clock pin} \
                            {Slow intended} {Slow achieved} {Slow offset} \
                            {Fast intended} {Fast achieved} {Fast offset} {Margin}] $rows
}
puts $channel ""
rst_paragraph $channel "Times are in ns. The margin is what is left of the $offset_band ns band at\
    the worse corner, and a negative margin is a miss."
close $channel
puts "reports $report $schedule"

finish
