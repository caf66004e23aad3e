# ============================================================================
# select_slews.tcl
# Slew of test_mode at the pins where it selects a clock
# ============================================================================

# Cells that test_mode reaches through buffers and inverters, where another
# input of the same cell carries a clock in the mode loaded, and every
# such pin with its own slew and the least slew at that cell's clock
# inputs. Partitions are followed through their pins.
proc select_pins {port} {
    set rows {}
    set visited [dict create]
    set nets [list [get_nets -quiet $port]]
    if {[lindex $nets 0] eq ""} {
        cannot_run "no net on port $port"
    }
    while {$nets ne {}} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $pin]
                if {[dict exists $visited $name]} {
                    continue
                }
                dict set visited $name 1
                if {[get_property $pin is_hierarchical]} {
                    set inside [get_nets -quiet $name]
                    if {$inside eq ""} {
                        cannot_run "no net inside $name"
                    }
                    lappend next $inside
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set library_cell [get_lib_cells -quiet -of_objects $cell]
                if {$library_cell eq ""} {
                    cannot_run "no library cell for [get_full_name $cell]"
                }
                if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        set net_out [get_nets -quiet -of_objects $output]
                        if {$net_out ne ""} {
                            lappend next $net_out
                        }
                    }
                    continue
                }
                set clock_slews {}
                foreach other [get_pins -of_objects $cell -filter "direction == input"] {
                    if {$other ne $pin && [get_property $other clocks] ne ""} {
                        lappend clock_slews [get_property $other slew_max]
                    }
                }
                if {$clock_slews ne {}} {
                    lappend rows [list $name [get_property $cell ref_name] \
                                      [get_property $pin slew_max] [tcl::mathfunc::min {*}$clock_slews]]
                }
            }
        }
        set nets $next
    }
    return $rows
}

# No select pin may switch slower than the clocks that it selects between.
proc judge_select_slews {key port report} {
    set rows [select_pins $port]
    if {$rows eq {}} {
        cannot_run "$port reaches no pin that selects or gates a clock"
    }
    set channel [open $report a]
    puts $channel "\nselects: $port at pins that select or gate a clock (slew, least clock input slew, ns)"
    set worst ""
    set failing 0
    foreach row $rows {
        lassign $row name reference slew clock_slew
        foreach value [list $slew $clock_slew] {
            if {![string is double -strict $value]} {
                cannot_run "unparsed slew $value at $name"
            }
        }
        puts $channel [format "  %-40s %-14s %.4f %.4f" $name $reference $slew $clock_slew]
        set margin [expr {$clock_slew - $slew}]
        if {$margin < 0} {
            incr failing
        }
        if {$worst eq "" || $margin < [lindex $worst 0]} {
            set worst [list $margin $name $slew $clock_slew]
        }
    }
    close $channel
    lassign $worst margin name slew clock_slew
    judge $key [expr {$failing == 0}] \
        [format "%d of %d pins slower than their clocks, least margin %.4f ns at %s (%.4f against %.4f)" \
             $failing [llength $rows] $margin $name $slew $clock_slew] \
        "slew at most that of the clock inputs"
}
