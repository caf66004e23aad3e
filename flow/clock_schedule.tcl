# ============================================================================
# clock_schedule.tcl
# Early clocks of the scheduled SRAM groups
# ============================================================================

# The SRAMs take 5.15 to 5.6 ns from clock to read data at the slow corner,
# so their clock pins are taken off the tree before it is built and hung on
# it afterwards, each SRAM through a driver of its own. Every group has its
# own intent, and each SRAM gets the tap, driver and depth that bring its
# offsets nearest to that intent at the slow and the fast corner at once.

# ----------------------------------------------------------------------------
# Offsets
# ----------------------------------------------------------------------------
# A session holds the slow and fast corners: the late arrival is the slow
# corner's and the early one the fast corner's. No clock is generated in
# the partition, so the corners' latencies do not mix. Every cell and net
# is derated alike, so dividing by the derate gives the arrival midway
# between early and late, as sign-off's clock check counts it.
proc schedule_derates {} {
    return [list [expr {1.0 + $::env(OCV_DERATE)}] [expr {1.0 - $::env(OCV_DERATE)}]]
}

proc schedule_arrival {name kind} {
    set arrival [get_property [get_pins $name] arrival_${kind}_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

# Mean arrival at the flip-flops, slow and fast. SRAMs and clock gates are
# left out, as sign-off's clock check leaves them out.
proc schedule_means {} {
    set slow 0.0
    set fast 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $::env(MACRO_NAMES) || [get_property $cell is_clock_gate]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || $late eq "INF" || $early eq "-INF"} {
            continue
        }
        set slow [expr {$slow + $late}]
        set fast [expr {$fast + $early}]
        incr count
    }
    if {$count == 0} {
        error "clock schedule: no flip-flop clock arrival found"
    }
    return [list [expr {$slow / $count}] [expr {$fast / $count}] $count]
}

# Offsets of one SRAM clock pin at the slow and fast corner
proc schedule_offsets {pin means} {
    lassign [schedule_derates] late_derate early_derate
    lassign $means slow_mean fast_mean
    set late [schedule_arrival $pin max]
    set early [schedule_arrival $pin min]
    if {$late eq "" || $early eq ""} {
        return ""
    }
    return [list [expr {($slow_mean - $late) / $late_derate}] \
                 [expr {($fast_mean - $early) / $early_derate}]]
}

# Worst distance of the two offsets from the intent
proc schedule_miss {offsets intent} {
    lassign $offsets slow fast
    return [expr {max(abs($slow - $intent), abs($fast - $intent))}]
}

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------
# Each group is an SRAM master, its clock pins and its intent.
proc schedule_detach {} {
    set ::scheduled_pins {}
    set block [ord::get_db_block]
    foreach group $::env(CLOCK_SCHEDULE_GROUPS) {
        lassign $group group_name master pins intent
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            foreach pin $pins {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                lappend ::scheduled_pins [list [$inst getName] $pin $group_name $intent]
                $iterm disconnect
            }
        }
    }
    puts "clock schedule: [llength $::scheduled_pins] SRAM clock pins taken off the tree"
}

# ----------------------------------------------------------------------------
# After the tree
# ----------------------------------------------------------------------------
# Buffers of the tree that no clock gate stands ahead of. An SRAM clock
# must never hang behind a register's clock gate.
proc schedule_taps {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                lappend nets [$port getNet]
            }
        }
    }
    set taps {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match *buf* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [$output getNet] in $nets} {
                continue
            }
            lappend nets [$output getNet]
            if {[string match clkbuf_* [$inst getName]]} {
                lappend taps $inst
            }
        }
    }
    return $taps
}

proc schedule_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
}

proc schedule_attach {} {
    if {[llength $::scheduled_pins] == 0} {
        return
    }
    set block [ord::get_db_block]
    set database [ord::get_db]
    set micron [$block getDbUnitsPerMicron]
    lassign [schedule_derates] late_derate early_derate
    estimate_parasitics -placement
    set means [schedule_means]
    puts [format "clock schedule: mean flip-flop arrival %.3f ns slow, %.3f ns fast, over %d flip-flops" \
              [expr {[lindex $means 0] / $late_derate}] [expr {[lindex $means 1] / $early_derate}] \
              [lindex $means 2]]

    # Taps with room for one more load
    set taps {}
    set tap_loads [dict create]
    foreach inst [schedule_taps] {
        set net [[$inst findITerm X] getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set late [schedule_arrival [$inst getName]/X max]
        set early [schedule_arrival [$inst getName]/X min]
        if {$loads >= $::env(CTS_CLUSTER_SIZE) || $late eq "" || $early eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend taps [list $net $late $early $x $y]
        dict set tap_loads [$net getName] $loads
    }
    puts "clock schedule: [llength $taps] taps with room for a load"

    # One driver for each SRAM, in its pin channel beside its scheduled
    # pins, and a second stage ahead of it that a tap may be given to
    # delay the SRAM by one buffer. Both start on the nearest tap and are
    # legalized before any tap is tried.
    set sram_pins [dict create]
    foreach entry $::scheduled_pins {
        lassign $entry inst_name pin_name group_name intent
        dict lappend sram_pins $inst_name $pin_name
        dict set sram_group $inst_name [list $group_name $intent]
    }
    set stage_master [$database findMaster $::env(CLOCK_SCHEDULE_STAGE)]
    set drivers {}
    dict for {inst_name pin_names} $sram_pins {
        set inst [$block findInst $inst_name]
        set sram_box [$inst getBBox]
        set xs {}
        set ys {}
        foreach pin_name $pin_names {
            set box [[$inst findITerm $pin_name] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set pin_y [lindex $ys 0]
        if {$pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y} {
            set buffer_y [expr {[$sram_box yMin] - 4 * $micron}]
        } else {
            set buffer_y [expr {[$sram_box yMax] + 2 * $micron}]
        }
        set nearest ""
        set nearest_distance 1e18
        foreach tap $taps {
            lassign $tap net late early x y
            set distance [expr {abs($x - $pin_x) + abs($y - $buffer_y)}]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest $net
            }
        }
        set name "clock_schedule_[llength $drivers]"
        set driver [odb::dbInst_create $block [$database findMaster [lindex $::env(CLOCK_SCHEDULE_DRIVERS) 0]] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$driver findITerm A] connect $nearest
        [$driver findITerm X] connect $net
        foreach pin_name $pin_names {
            [$inst findITerm $pin_name] connect $net
        }
        $driver setLocation $pin_x $buffer_y
        $driver setPlacementStatus PLACED
        set stage [odb::dbInst_create $block $stage_master ${name}_stage]
        set stage_net [odb::dbNet_create $block ${name}_stage_net]
        $stage_net setSigType CLOCK
        [$stage findITerm X] connect $stage_net
        $stage setLocation [expr {$pin_x - 10 * $micron}] $buffer_y
        $stage setPlacementStatus PLACED
        lappend drivers [list $inst_name $pin_names {*}[dict get $sram_group $inst_name] $name]
    }
    join_region_buffers
    detailed_placement
    estimate_parasitics -placement
    set means [schedule_means]

    # Buffer and wire delay from a tap to the SRAM, measured on the tap that
    # the driver hangs on, rank the taps. The best few are then tried one by
    # one with their own wire, with each driver size and with and without
    # the second stage, since the wire from a distant tap costs more at the
    # slow corner than at the fast one and the taps' arrivals leave gaps. A
    # tap takes at most one scheduled SRAM, because each long branch also
    # slows the tap's own registers. The second pass tries again with every
    # other SRAM on its tap.
    set candidates $::env(CLOCK_SCHEDULE_CANDIDATES)
    set chosen [dict create]
    foreach pass {1 2} {
        foreach entry $drivers {
            lassign $entry inst_name pin_names group_name intent name
            set driver [$block findInst $name]
            set stage [$block findInst ${name}_stage]
            set input [$driver findITerm A]
            set stage_input [$stage findITerm A]
            set stage_net [$block findNet ${name}_stage_net]
            set pin $inst_name/[lindex $pin_names 0]
            if {[dict exists $chosen $name]} {
                lassign [dict get $chosen $name] tap_name master stages
                set current [$block findNet $tap_name]
            } else {
                lassign [list [[$input getNet] getName] [[$driver getMaster] getName] 1] tap_name master stages
                set current [$input getNet]
            }
            set tap_pin [expr {$stages == 1 ? "$name/A" : "${name}_stage/A"}]
            set stage_late [expr {[schedule_arrival $pin max] - [schedule_arrival $tap_pin max]}]
            set stage_early [expr {[schedule_arrival $pin min] - [schedule_arrival $tap_pin min]}]
            lassign [$driver getLocation] driver_x driver_y
            set taken [lmap item [dict values [dict remove $chosen $name]] {lindex $item 0}]

            set ranked {}
            foreach tap $taps {
                lassign $tap net late early x y
                if {[$net getName] in $taken} {
                    continue
                }
                set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
                set slow [expr {([lindex $means 0] - $late - $stage_late) / $late_derate}]
                set fast [expr {([lindex $means 1] - $early - $stage_early) / $early_derate}]
                set estimate [expr {min([schedule_miss [list $slow $fast] $intent], \
                                        [schedule_miss [list [expr {$slow - 0.12}] [expr {$fast - 0.05}]] $intent]) \
                                    + $distance * 0.0005}]
                lappend ranked [list $estimate $net]
            }
            set nets [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$candidates - 1}]] {
                lindex $item 1
            }]
            if {$current ni $nets && [$current getName] ni $taken} {
                lappend nets $current
            }
            set best {}
            set best_miss 1e9
            foreach net $nets {
                foreach master $::env(CLOCK_SCHEDULE_DRIVERS) {
                    $driver swapMaster [$database findMaster $master]
                    foreach stages {1 2} {
                        if {$stages == 1} {
                            schedule_connect $stage_input NULL
                            schedule_connect $input $net
                        } else {
                            schedule_connect $stage_input $net
                            schedule_connect $input $stage_net
                        }
                        estimate_parasitics -placement
                        set offsets [schedule_offsets $pin $means]
                        if {$offsets eq ""} {
                            continue
                        }
                        set miss [schedule_miss $offsets $intent]
                        if {$miss < $best_miss} {
                            set best_miss $miss
                            set best [list [$net getName] $master $stages]
                        }
                    }
                }
            }
            if {$best eq {}} {
                error "clock schedule: no tap for $inst_name"
            }
            lassign $best tap_name master stages
            $driver swapMaster [$database findMaster $master]
            if {$stages == 1} {
                schedule_connect $stage_input NULL
                schedule_connect $input [$block findNet $tap_name]
            } else {
                schedule_connect $stage_input [$block findNet $tap_name]
                schedule_connect $input $stage_net
            }
            dict set chosen $name $best
        }
        estimate_parasitics -placement
        set means [schedule_means]
    }

    # Second stages left unused are removed.
    foreach entry $drivers {
        set name [lindex $entry end]
        if {[lindex [dict get $chosen $name] 2] == 1} {
            odb::dbInst_destroy [$block findInst ${name}_stage]
            odb::dbNet_destroy [$block findNet ${name}_stage_net]
        }
    }
    estimate_parasitics -placement
    set means [schedule_means]

    # Offsets at both corners, from the placement's wires
    set report [open $::env(OUT)/reports/clock_schedule.txt w]
    puts $report [format "%-44s %-6s %-11s %6s %-28s %-13s %6s %9s %9s %7s" \
                      SRAM pin group intent tap driver stages "slow (ns)" "fast (ns)" miss]
    foreach entry $drivers {
        lassign $entry inst_name pin_names group_name intent name
        lassign [dict get $chosen $name] tap_name master stages
        foreach pin_name $pin_names {
            lassign [schedule_offsets $inst_name/$pin_name $means] slow fast
            puts $report [format "%-44s %-6s %-11s %6.2f %-28s %-13s %6d %9.3f %9.3f %7.3f" $inst_name $pin_name \
                              $group_name $intent $tap_name $master $stages $slow $fast \
                              [schedule_miss [list $slow $fast] $intent]]
        }
    }
    close $report
    puts "clock schedule: [llength $::scheduled_pins] SRAM clock pins on [llength $drivers] drivers, see reports/clock_schedule.txt"
}
