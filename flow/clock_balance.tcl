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
# min the fast corner's early one. The functional scenes are named, because
# the ECO also times shift, whose test clock reaches every register.
proc pin_arrival {name {kind max} {scene ""}} {
    if {$scene eq ""} {
        set scene [expr {$kind eq "max" ? "slow" : "fast"}]
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $name]]
    set arrival ""
    foreach line [split $text "\n"] {
        if {![regexp {^\(\S+ \^\) r (\S+):(\S+) f} [string trim $line] -> early late]} {
            continue
        }
        set value [expr {$kind eq "max" ? $late : $early}]
        if {![string is double -strict $value]} {
            continue
        }
        if {$arrival eq "" || ($kind eq "max" ? $value > $arrival : $value < $arrival)} {
            set arrival $value
        }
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

# Nets of the test clock up to the muxes, through the port buffer, the
# buffers and inverter pairs that repair put in and the balance's delay cells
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
            set passes [expr {[string match *buf* $master] || [string match *inv* $master]
                              || [string match test_clock_delay* [$inst getName]]}]
            if {![$iterm isInputSignal] || !$passes} {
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

# Mean arrival at the clock's registers less the arrival at the mux input
# that the clock enters by. The mux is counted with its tree, because the
# three muxes differ in drive and load (0.20 to 0.28 ns at the slow corner
# on placement estimates, 0.20 to 0.48 ns routed).
proc tree_delay {name clock} {
    set test [test_pins $name]
    set root ""
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] eq "input" && [get_full_name $pin] ni $test
            && $clock in [lmap arriving [get_property $pin clocks] {get_name $arriving}]} {
            set root [pin_arrival [get_full_name $pin]]
        }
    }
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
    join_region_buffers
    detailed_placement
    puts "clock balance: test clock delays written to reports/clock_balance.txt"
}

# ----------------------------------------------------------------------------
# Balance on the extracted wires
# ----------------------------------------------------------------------------
# The balance above rests on placement estimates and on the functional
# arcs of the muxes. Routed, the sample registers arrived up to 0.58 ns
# before the core registers' mean in shift at the slow corner, and hold
# repair paid for the difference on every crossing. A mux's test arc can
# also be slower than its functional one (0.43 against 0.21 ns), behind
# the delay cells and the mux copies that repair made. The ECO therefore
# times the shift scene itself on the extracted wires and adds or takes
# out delay cells until each tree's registers arrive with the reference
# tree's.

# Delay cells that drive a mux's test pin, from the mux back
proc delay_chain {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set chain {}
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match test_clock_delay* [$driver getName]]} {
            break
        }
        lappend chain $driver
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $chain
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    error "clock balance: [$inst getName] has no input"
}

# Mean arrival in a scene at the clock pins of the given pins' names
proc mean_arrival {pins scene} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [pin_arrival $pin max $scene]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock balance: no arrival in $scene"
    }
    return [expr {$total / $count}]
}

# Register clock pins of a clock, the partitions' clock pins left out
proc clock_pin_names {clock} {
    set partition [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : ""}]
    set names {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $partition} {
            lappend names [get_full_name $pin]
        }
    }
    return $names
}

# Delay cells to add (positive) or take out (negative) ahead of each
# balanced mux, from the shift scene at the slow corner, each cell counted
# at the mean delay of its chain. The functional mode must be current, and
# is current again on return.
proc test_clock_corrections {} {
    set corrections {}
    if {[llength $::env(TEST_CLOCK_BALANCED)] == 0} {
        return $corrections
    }
    lassign $::env(TEST_CLOCK_REFERENCE) reference_mux reference_clock
    set reference_pins [clock_pin_names $reference_clock]
    set balanced {}
    foreach {mux clock} $::env(TEST_CLOCK_BALANCED) {
        lappend balanced $mux [clock_pin_names $clock]
    }
    set_mode shift
    set reference [mean_arrival $reference_pins shift_slow]
    foreach {mux pins} $balanced {
        set miss [expr {[mean_arrival $pins shift_slow] - $reference}]
        set test [test_pins $mux]
        set chain [delay_chain [lindex $test 0]]
        set cells 0
        if {$chain ne {}} {
            set start [pin_arrival [input_pin [lindex $chain end]] max shift_slow]
            set step [expr {([mean_arrival $test shift_slow] - $start) / [llength $chain]}]
            set cells [expr {max(-[llength $chain], -round($miss / $step))}]
        }
        puts [format "clock balance: %s misses by %.3f ns in shift on the extracted wires, %+d delay cells" \
                  $mux $miss $cells]
        lappend corrections $mux $cells
    }
    set_mode func
    return $corrections
}
# Applies the corrections and returns the nets of the changed chains
proc apply_test_clock_corrections {corrections} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set nets {}
    foreach {mux cells} $corrections {
        set pins [test_pins $mux]
        set chain [delay_chain [lindex $pins 0]]
        foreach inst [lrange $chain 0 [expr {-$cells - 1}]] {
            set cell [get_cells [$inst getName]]
            unset_dont_touch $cell
            remove_buffers $cell
        }
        lassign [[$block findInst $mux] getLocation] x y
        for {set i 0} {$i < $cells} {incr i} {
            set cell [insert_buffer -buffer_cell $::env(TEST_CLOCK_DELAY_CELL) -load_pins [test_pins $mux] \
                          -load_pins_on_diff_nets -buffer_name test_clock_delay -net_name test_clock_delay \
                          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron - 4.0}]]]
            set_dont_touch $cell
        }
        if {$cells != 0} {
            set pins [test_pins $mux]
            foreach pin $pins {
                lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
            }
            foreach inst [delay_chain [lindex $pins 0]] {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                        lappend nets [[$iterm getNet] getName]
                    }
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The tree balances the top's registers against a partition's clock pin
# plus the latest internal arrival of its timing view, so the top's
# registers came after every partition register (run 26: 3.90 to 4.10 ns
# against 3.47 to 3.92 ns at slow), which cost skew and hold buffers on
# every path out of a partition. Delay cells ahead of each partition's
# clock pin bring the centre of its registers' arrivals to the mean of the
# top's.
proc delay_partition_clocks {} {
    if {![info exists ::env(PARTITION_REGISTER_ARRIVAL)]} {
        return
    }
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set clock $::env(PARTITION_CLOCK)
    set top_mean [mean_arrival [clock_pin_names $clock] slow]
    set target [expr {$top_mean - $::env(PARTITION_REGISTER_ARRIVAL)}]

    set report [open $::env(OUT)/reports/partition_clock_delay.txt w]
    puts $report [format "top registers' mean arrival %.3f ns, partition registers' centre %.3f ns behind the pin" \
                      $top_mean $::env(PARTITION_REGISTER_ARRIVAL)]
    puts $report [format "%-24s %10s %10s %7s %10s" pin "tree (ns)" "added (ns)" cells "miss (ns)"]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
            continue
        }
        set pin [$inst getName]/$clock
        lassign [[$inst findITerm $clock] getAvgXY] found x y
        set start [pin_arrival $pin]
        set arrival $start
        set step 0.0
        set cells 0
        while {$arrival + $step / 2 < $target} {
            if {$cells == $::env(PARTITION_CLOCK_MAX_CELLS)} {
                error "partition clock delay: $pin needs more than $cells delay cells"
            }
            set cell [insert_buffer -buffer_cell $::env(PARTITION_CLOCK_DELAY_CELL) -load_pins [list $pin] \
                          -buffer_name partition_clock_delay -net_name partition_clock_delay \
                          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron - 8.0}]]]
            set_dont_touch $cell
            incr cells
            estimate_parasitics -placement
            set now [pin_arrival $pin]
            set step [expr {$now - $arrival}]
            set arrival $now
        }
        puts $report [format "%-24s %10.3f %10.3f %7d %10.3f" $pin $start [expr {$arrival - $start}] \
                          $cells [expr {$arrival - $target}]]
    }
    close $report
    detailed_placement
    puts "partition clock delay: written to reports/partition_clock_delay.txt"
}
