# ============================================================================
# check_views.tcl
# Liberty view port arcs against flat timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# One level and one corner a session, as the views are written
set check_key views
require_environment {LEVEL CORNER VIEW OUT}
set corner $::env(CORNER)
set view   $::env(VIEW)
set check_key views.$::env(LEVEL).$corner
require_files [list $view]

# A view arc may differ from flat timing by this much (ns).
set tolerance 0.010

# ----------------------------------------------------------------------------
# Liberty view
# ----------------------------------------------------------------------------
# Reads the lookup templates and every pin's timing groups. Each timing
# group becomes a dict with the pin, related pin, timing type, whether it
# holds early times (sdf_cond), and its tables by name.
proc read_view {file} {
    set channel [open $file]
    set text [string map [list "\\\n" ""] [read $channel]]
    close $channel

    set templates [dict create]
    set groups {}
    set stack {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> type name]} {
            lappend stack [dict create type $type name $name]
            continue
        }
        if {$line eq "\}"} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            switch [dict get $group type] {
                lu_table_template {
                    dict set templates [dict get $group name] $group
                }
                timing {
                    set pin [lindex $stack end]
                    dict set group pin [dict get $pin name]
                    lappend groups $group
                }
                rise_constraint - fall_constraint - cell_rise - cell_fall {
                    set parent [lindex $stack end]
                    dict set parent tables [dict get $group type] $group
                    lset stack end $parent
                }
            }
            continue
        }
        if {[llength $stack] == 0} {
            continue
        }
        set group [lindex $stack end]
        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
            dict set group $key $value
        } elseif {[regexp {^(index_[123]|values|variable_[123])\s*\((.*)\)\s*;$} $line -> key value]} {
            set rows {}
            foreach row [regexp -all -inline {"[^"]*"} $value] {
                lappend rows [split [string trim $row {"}] ,]
            }
            dict set group $key $rows
        }
        lset stack end $group
    }
    return [list $templates $groups]
}

# Linear interpolation on one axis, extended past its ends as Liberty
# readers do.
proc interpolate {axis values point} {
    if {[llength $axis] == 1} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < [llength $axis] - 2 && $point > [lindex $axis $i+1]} {
        incr i
    }
    set x0 [lindex $axis $i]
    set x1 [lindex $axis $i+1]
    set y0 [lindex $values $i]
    set y1 [lindex $values $i+1]
    return [expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}]
}

# Value of a table at the given value of each template variable
proc table_value {templates table point} {
    set values [dict get $table values]
    if {[dict get $table name] eq "scalar"} {
        return [lindex $values 0 0]
    }
    set template [dict get $templates [dict get $table name]]
    set axes {}
    foreach index {1 2} {
        if {![dict exists $template variable_$index]} {
            continue
        }
        set axis [lindex [expr {[dict exists $table index_$index]
            ? [dict get $table index_$index] : [dict get $template index_$index]}] 0]
        lappend axes [dict get $template variable_$index] $axis
    }
    if {[llength $axes] == 2} {
        lassign $axes variable axis
        return [interpolate $axis [lindex $values 0] [dict get $point $variable]]
    }
    lassign $axes first_variable first_axis second_variable second_axis
    set column {}
    foreach row $values {
        lappend column [interpolate $second_axis $row [dict get $point $second_variable]]
    }
    return [interpolate $first_axis $column [dict get $point $first_variable]]
}

lassign [read_view $view] templates view_groups
set arcs {}
foreach group $view_groups {
    set type [dict get $group timing_type]
    switch $type {
        setup_rising   { set kind setup }
        hold_rising    { set kind hold }
        rising_edge    { set kind [expr {[dict exists $group sdf_cond] ? "output_early" : "output_late"}] }
        default        { continue }
    }
    lappend arcs [list [dict get $group pin] [dict get $group related_pin] $kind [dict get $group tables]]
}
if {$arcs eq {}} {
    cannot_run "$view holds no setup, hold or clock-to-output arc"
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The view is written without driving cells, so every port switches in
# zero time. Clock uncertainty belongs to the level that reads the view,
# and each input arrives at the edge of the clock that captures it.
set ::env(SDC_FOR_VIEWS) 1
load_flat_design $corner func
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold  0.0 [all_clocks]

proc port_clock {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                return $clock
            }
        }
    }
    return ""
}

set input_clocks [dict create]
foreach arc $arcs {
    lassign $arc pin related kind
    if {$kind in {setup hold}} {
        set clock [port_clock $related]
        if {$clock eq ""} {
            cannot_run "view arc $related -> $pin: no clock on $related"
        }
        dict set input_clocks $pin [get_name $clock] $clock
    }
}
dict for {pin clocks} $input_clocks {
    set option {}
    foreach clock [dict values $clocks] {
        set_input_delay 0.0 -clock $clock {*}$option [get_ports $pin]
        set option -add_delay
    }
}

# Setup and hold of a registered input, as the view defines them: data
# delay less capture clock latency plus the register's own setup time, and
# the reverse for hold. The worst path of each data edge counts.
proc input_figure {pin clock kind edge} {
    set side [expr {$kind eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -${edge}_from [get_ports $pin] -to $clock \
                          -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq "" || [$path is_unconstrained]} {
        return [list none "no path"]
    }
    if {![$path is_check] || [$path is_latch_check] || [[$path target_clk_edge] transition] ne "^"} {
        return [list skip "ends at [get_full_name [$path pin]], no rising-edge register"]
    }
    set data    [expr {[$path data_arrival_time] * 1e9}]
    set latency [expr {[$path target_clk_delay] * 1e9}]
    set margin  [expr {[$path margin] * 1e9}]
    if {$kind eq "setup"} {
        return [list ok [expr {$data - $latency + $margin}]]
    }
    return [list ok [expr {$latency - $data + $margin}]]
}

# Clock-to-output of a registered output, from the port's arrival, and the
# total capacitance that its driver sees.
proc output_arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_ports $pin]]
    set found [dict create]
    foreach {- clock rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        dict set found $clock [dict create \
            output_early [list rise $rise_early fall $fall_early] \
            output_late  [list rise $rise_late  fall $fall_late]]
    }
    return $found
}

proc output_load {pin} {
    set net [get_nets -quiet $pin]
    if {$net eq ""} {
        cannot_run "no net named after output $pin"
    }
    with_output_to_variable text [list report_net -digits 6 [get_full_name $net]]
    if {![regexp {Total capacitance:\s*(\S+)} $text -> total]} {
        cannot_run "no total capacitance for the net of $pin"
    }
    return [lindex [split $total -] end]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set results {}
set skipped {}
set missing {}

proc record {pin related kind edge view_value flat_value} {
    lappend ::results [list $pin $related $kind $edge $view_value $flat_value \
                           [expr {$view_value - $flat_value}]]
}

# Input checks with derating, since the level that reads a view derates
# no check arc.
set view_inputs [dict create]
foreach arc $arcs {
    lassign $arc pin related kind tables
    if {$kind ni {setup hold}} {
        continue
    }
    dict set view_inputs $pin 1
    set clock [port_clock $related]
    foreach {edge table} {rise rise_constraint fall fall_constraint} {
        lassign [input_figure $pin $clock $kind $edge] state flat_value

        # A reset input is checked on its release edge alone.
        if {![dict exists $tables $table]} {
            if {$state eq "ok"} {
                lappend missing "$pin $kind $edge: flat timing has a check, the view no $table table"
            }
            continue
        }
        set view_value [table_value $templates [dict get $tables $table] \
                            {related_pin_transition 0.0 constrained_pin_transition 0.0}]
        switch $state {
            ok   { record $pin $related $kind $edge $view_value $flat_value }
            skip { lappend skipped "$pin $kind $edge: $flat_value" }
            none { lappend missing "$pin $kind $edge: the view has an arc, flat timing no path" }
        }
    }
}

# Registered inputs that the view leaves out
foreach port [all_inputs] {
    set pin [get_full_name $port]
    if {[dict exists $view_inputs $pin] || [port_clock $pin] ne ""} {
        continue
    }
    set path [lindex [find_timing_paths -from $port -path_delay max \
                          -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path ne "" && ![$path is_unconstrained] && [$path is_check] && ![$path is_latch_check]} {
        lappend missing "$pin: reaches [get_full_name [$path pin]], the view has no check arc"
    }
}

# Clock-to-output without derating, since the level that reads a view
# derates its delay arcs as those of any cell.
unset_timing_derate
set view_outputs [dict create]
foreach arc $arcs {
    lassign $arc pin related kind tables
    if {$kind ni {output_early output_late}} {
        continue
    }
    dict set view_outputs $pin 1
    set clock [port_clock $related]
    set arrivals [output_arrivals $pin]
    if {$clock eq "" || ![dict exists $arrivals [get_name $clock]]} {
        foreach edge {rise fall} {
            lappend missing "$pin $kind $edge: the view has an arc, flat timing no arrival from $related"
        }
        continue
    }
    set load [output_load $pin]
    foreach {edge table} {rise cell_rise fall cell_fall} {
        if {![dict exists $tables $table]} {
            lappend missing "$pin $kind $edge: no $table table in the view"
            continue
        }
        set view_value [table_value $templates [dict get $tables $table] \
                            [list input_net_transition 0.0 total_output_net_capacitance $load]]
        set flat_value [dict get $arrivals [get_name $clock] $kind $edge]
        record $pin $related $kind $edge $view_value $flat_value
    }
}

# Registered outputs that the view leaves out
foreach port [all_outputs] {
    set pin [get_full_name $port]
    if {![dict exists $view_outputs $pin] && [dict size [output_arrivals $pin]] > 0} {
        lappend missing "$pin: has a clocked arrival, the view has no clock-to-output arc"
    }
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
file mkdir $::env(OUT)
set report $::env(OUT)/views.$level.$corner.rpt
set channel [open $report w]
puts $channel "View $view against flat timing of $level, corner $corner"
puts $channel "netlists     [join $netlists {, }]"
puts $channel "parasitics   [join $spef_files {, }]"
puts $channel [format "\n%-28s %-10s %-13s %-5s %10s %10s %10s" \
                   Pin Clock Arc Edge View Flat Difference]
set worst 0.0
set worst_arc ""
set sum 0.0
set outside 0
foreach result [lsort -index 6 -real -decreasing [lmap result $results {
        lreplace $result 6 6 [expr {abs([lindex $result 6])}]}]] {
    lassign $result pin related kind edge view_value flat_value difference
    puts $channel [format "%-28s %-10s %-13s %-5s %10.4f %10.4f %10.4f" \
                       $pin $related $kind $edge $view_value $flat_value [expr {$view_value - $flat_value}]]
    set sum [expr {$sum + $difference}]
    if {$difference > $tolerance} {
        incr outside
    }
    if {$difference > $worst || $worst_arc eq ""} {
        set worst $difference
        set worst_arc "$pin $kind $edge"
    }
}
puts $channel "\nNot compared: inputs whose worst path ends elsewhere than at a rising-edge register"
foreach line $skipped {
    puts $channel "  $line"
}
puts $channel "\nArcs missing from the view or from flat timing"
foreach line $missing {
    puts $channel "  $line"
}
close $channel

set count [llength $results]
if {$count == 0} {
    cannot_run "no arc of $view could be compared"
}
set mean [expr {$sum / $count}]
judge $check_key.arcs [expr {$outside == 0}] \
    [format "%d arcs, worst %.4f ns (%s), mean %.4f ns, %d outside" \
         $count $worst $worst_arc $mean $outside] \
    [format "within %.3f ns" $tolerance]
judge $check_key.coverage [expr {[llength $missing] == 0}] \
    [format "%d missing, %d inputs not registered" [llength $missing] [llength $skipped]] \
    "every registered port has its arcs"
foreach line [lrange $missing 0 9] {
    puts "  $line"
}
puts "report $report"

finish
