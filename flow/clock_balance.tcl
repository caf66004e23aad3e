# ============================================================================
# clock_balance.tcl
# Test clock delays that balance the trees in shift
# ============================================================================

# Each functional clock has a tree of its own behind its clock mux, and in
# shift every mux passes the test clock. The trees differ in insertion, so
# the test clock is delayed ahead of the shorter trees' muxes until every
# tree's registers arrive with the reference tree's. The functional clocks
# do not pass these delays.

# Rising-edge arrival at a pin: max is the slow corner's late arrival and
# min the fast corner's early one
proc pin_arrival {name {kind max}} {
    set arrival [get_property [get_pins $name] arrival_${kind}_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

# The mux instances whose inputs are those of the named mux, copies made by
# timing repair included
proc mux_copies {name} {
    set block [ord::get_db_block]
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
        error "clock balance: no clock mux $name"
    }
    set master [$mux getMaster]
    set inputs {}
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set copies {}
    foreach iterm [[lindex $inputs 1] getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] ne $master || $inst in $copies} {
            continue
        }
        set same 1
        foreach {pin net} $inputs {
            if {[[$inst findITerm $pin] getNet] ne $net} {
                set same 0
            }
        }
        if {$same} {
            lappend copies $inst
        }
    }
    return $copies
}

# Nets of the test clock up to the muxes, through the port buffer and the
# buffers and inverter pairs that repair put in
proc test_clock_nets {} {
    set port [[ord::get_db_block] findBTerm $::env(TEST_CLOCK_PORT)]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock balance: no net on port $::env(TEST_CLOCK_PORT)"
    }
    set nets [list [$port getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || !([string match *buf* $master] || [string match *inv* $master])} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Test clock pins of a mux and its copies
proc test_pins {name} {
    set nets [test_clock_nets]
    set pins {}
    foreach mux [mux_copies $name] {
        foreach iterm [$mux getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] in $nets} {
                lappend pins [$mux getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {$pins eq {}} {
        error "clock balance: clock mux $name has no test clock input"
    }
    return $pins
}

# Mean arrival at the clock's registers less the arrival at its mux output
proc tree_delay {name clock} {
    set root [pin_arrival $name/X]
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        set arrival [pin_arrival [get_full_name $pin]]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$root eq "" || $count == 0} {
        error "clock balance: no arrival of $clock behind $name"
    }
    return [expr {$total / $count - $root}]
}

proc mean_test_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set arrival [pin_arrival $pin]
        if {$arrival eq ""} {
            error "clock balance: no test clock arrival at $pin"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / [llength $pins]}]
}

proc balance_test_clock {} {
    if {[llength $::env(TEST_CLOCK_BALANCED)] == 0} {
        return
    }
    set block [ord::get_db_block]
    estimate_parasitics -placement
    lassign $::env(TEST_CLOCK_REFERENCE) reference_mux reference_clock
    set reference_tree [tree_delay $reference_mux $reference_clock]

    # The test clock is timed here by a clock of its own, which the muxes
    # stop while the functional constraints hold test_mode low.
    create_clock -name test_clock_probe -period 40.0 [get_ports $::env(TEST_CLOCK_PORT)]
    set_propagated_clock [get_clocks test_clock_probe]
    set reference_arrival [mean_test_arrival [test_pins $reference_mux]]

    set report [open $::env(OUT)/reports/clock_balance.txt w]
    puts $report [format "%-28s %-9s %10s %10s %7s %10s" mux clock "tree (ns)" "added (ns)" cells "miss (ns)"]
    puts $report [format "%-28s %-9s %10.3f %10.3f %7d %10.3f" $reference_mux $reference_clock $reference_tree 0.0 0 0.0]
    foreach {mux clock} $::env(TEST_CLOCK_BALANCED) {
        set tree [tree_delay $mux $clock]
        set pins [test_pins $mux]
        set start [mean_test_arrival $pins]
        set target [expr {$reference_arrival + $reference_tree - $tree}]
        lassign [[$block findInst $mux] getLocation] x y
        set micron [$block getDbUnitsPerMicron]
        set cells 0
        set arrival $start
        set step 0.0
        while {$arrival + $step / 2 < $target} {
            if {$cells == $::env(TEST_CLOCK_MAX_CELLS)} {
                error "clock balance: $mux needs more than $cells delay cells"
            }
            set cell [insert_buffer -buffer_cell $::env(TEST_CLOCK_DELAY_CELL) -load_pins $pins \
                          -load_pins_on_diff_nets -buffer_name test_clock_delay -net_name test_clock_delay \
                          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron - 4.0}]]]
            set_dont_touch $cell
            incr cells
            estimate_parasitics -placement
            set now [mean_test_arrival $pins]
            set step [expr {$now - $arrival}]
            set arrival $now
        }
        puts $report [format "%-28s %-9s %10.3f %10.3f %7d %10.3f" $mux $clock $tree \
                          [expr {$arrival - $start}] $cells [expr {$arrival - $target}]]
    }
    close $report
    delete_clock [get_clocks test_clock_probe]
    detailed_placement
    puts "clock balance: test clock delays written to reports/clock_balance.txt"
}
