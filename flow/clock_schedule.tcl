# ============================================================================
# clock_schedule.tcl
# Early clocks of the scheduled SRAM groups
# ============================================================================

# The SRAMs take 5.15 to 5.6 ns from clock to read data at the slow corner,
# so their clock pins are taken off the tree before it is built and hung on
# it afterwards, each through a buffer of its own, where the tree arrives
# CLOCK_SCHEDULE_SLOW_NS before the mean of the registers.

proc schedule_detach {} {
    set ::scheduled_pins {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} {
            continue
        }
        foreach pin $::env(CLOCK_SCHEDULE_PINS) {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend ::scheduled_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
    puts "clock schedule: [llength $::scheduled_pins] SRAM clock pins taken off the tree"
}

# Rising-edge arrival: max is the slow corner's late arrival and min the
# fast corner's early one.
proc pin_arrival {name {kind max}} {
    set arrival [get_property [get_pins $name] arrival_${kind}_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

proc mean_register_arrival {kind} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set arrival [pin_arrival [get_full_name $pin] $kind]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock schedule: no register clock arrival found"
    }
    return [list [expr {$total / $count}] $count]
}

proc schedule_attach {} {
    if {[llength $::scheduled_pins] == 0} {
        return
    }
    set block [ord::get_db_block]
    set database [ord::get_db]
    estimate_parasitics -placement

    # Mean arrival at the registers
    lassign [mean_register_arrival max] mean count
    set target [expr {$mean - $::env(CLOCK_SCHEDULE_SLOW_NS)}]
    puts [format "clock schedule: mean register arrival %.3f ns over %d registers, target %.3f ns" \
              $mean $count $target]

    # Taps of the tree with room for more loads
    set taps {}
    set tap_loads [dict create]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
                incr loads
            }
        }
        if {$loads >= $::env(CTS_CLUSTER_SIZE)} {
            continue
        }
        set arrival [pin_arrival [$inst getName]/X]
        if {$arrival eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend taps [list $net $arrival $x $y]
        dict set tap_loads [$net getName] $loads
    }

    # One buffer for each pin, beside the pin, on the nearest tap in time
    # and place. A tap costs 1 ps of arrival error for every 2 um of wire.
    set buffer_master [$database findMaster $::env(CLOCK_SCHEDULE_BUFFER)]
    set micron [$block getDbUnitsPerMicron]
    set placed {}
    foreach entry $::scheduled_pins {
        lassign $entry inst_name pin_name old_net
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best ""
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap net arrival x y
            if {[dict get $tap_loads [$net getName]] >= $::env(CTS_CLUSTER_SIZE)} {
                continue
            }
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
            set cost [expr {abs($arrival + $::env(CLOCK_SCHEDULE_BUFFER_NS) - $target) + $distance * 0.0005}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $tap
            }
        }
        if {$best eq ""} {
            error "clock schedule: no tap for $inst_name/$pin_name"
        }
        lassign $best tap_net tap_arrival
        dict incr tap_loads [$tap_net getName]
        set name "clock_schedule_[llength $placed]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $tap_net
        [$buffer findITerm X] connect $net
        $iterm connect $net
        # Beside the pin, in the SRAM's pin channel
        set sram_box [$inst getBBox]
        if {$pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y} {
            set buffer_y [expr {[$sram_box yMin] - 4 * $micron}]
        } else {
            set buffer_y [expr {[$sram_box yMax] + 2 * $micron}]
        }
        $buffer setLocation $pin_x $buffer_y
        $buffer setPlacementStatus PLACED
        lappend placed [list $inst_name $pin_name [$tap_net getName] $tap_arrival $name]
    }
    detailed_placement
    estimate_parasitics -placement

    # Second choice of tap, with each buffer's own delay as now placed
    set refined {}
    foreach entry $placed {
        lassign $entry inst_name pin_name tap_name tap_arrival buffer_name
        set buffer [$block findInst $buffer_name]
        set delay [expr {[pin_arrival $inst_name/$pin_name] - [pin_arrival $buffer_name/A]}]
        lassign [$buffer getLocation] buffer_x buffer_y
        set best ""
        set best_cost 1e9
        foreach tap $taps {
            lassign $tap net arrival x y
            if {[$net getName] ne $tap_name
                && [dict get $tap_loads [$net getName]] >= $::env(CTS_CLUSTER_SIZE)} {
                continue
            }
            set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($micron)}]
            set cost [expr {abs($arrival + $delay - $target) + $distance * 0.0005}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $tap
            }
        }
        lassign $best tap_net tap_arrival
        set input [$buffer findITerm A]
        if {$tap_name ne [$tap_net getName]} {
            dict incr tap_loads $tap_name -1
            dict incr tap_loads [$tap_net getName]
            $input disconnect
            $input connect $tap_net
        }
        lappend refined [list $inst_name $pin_name [$tap_net getName] $tap_arrival $buffer_name]
    }
    estimate_parasitics -placement

    # Achieved offsets at both corners, from the placement's wires
    set slow_mean [lindex [mean_register_arrival max] 0]
    set fast_mean [lindex [mean_register_arrival min] 0]
    set report [open $::env(OUT)/reports/clock_schedule.txt w]
    puts $report [format "%-44s %-6s %-28s %10s %10s" SRAM pin tap "slow (ns)" "fast (ns)"]
    foreach entry $refined {
        lassign $entry inst_name pin_name tap_name
        set slow [expr {$slow_mean - [pin_arrival $inst_name/$pin_name max]}]
        set fast [expr {$fast_mean - [pin_arrival $inst_name/$pin_name min]}]
        puts $report [format "%-44s %-6s %-28s %10.3f %10.3f" $inst_name $pin_name $tap_name $slow $fast]
    }
    close $report
    puts "clock schedule: [llength $refined] SRAM clock pins hung on the tree, see reports/clock_schedule.txt"
}
