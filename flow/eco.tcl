# ============================================================================
# eco.tcl
# Timing and electrical ECO on the routed database
# ============================================================================

set stage_input 6_route
source [file dirname [file normalize [info script]]]/load.tcl
set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------
# The test inputs are constant under case analysis in both modes, which
# hides the slew of the scan_en tree, although sign-off judges it. Slew
# and capacitance are therefore counted and repaired with the case
# analysis lifted in the functional mode, as at placement.
set test_ports {scan_en test_mode scan_in*}

proc lift_test_cases {} {
    set_mode func
    unset_case_analysis [get_ports -quiet $::test_ports]
}

proc restore_test_cases {} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Sign-off extracts on its own and scales the slow corner's capacitance
# by 12%, the flow by 11%, so a load that the flow reads just under its
# limit can lie just over it at sign-off. ECO_ELECTRICAL_MARGIN (percent
# of each slew and capacitance limit, 0 if unset) keeps that much in hand:
# a worst pin within it counts as a violation, and repair_design repairs
# every pin within it.
set electrical_margin [expr {[info exists ::env(ECO_ELECTRICAL_MARGIN)] ? $::env(ECO_ELECTRICAL_MARGIN) : 0}]

# Both modes at both corners: the shift scenes join after the first
# extraction.
proc extracted_figures {} {
    extract_corners 6_eco
    if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
        add_shift_mode 6_eco
    }
    lift_test_cases
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    if {$::electrical_margin > 0} {
        set slew_ratio        [sta::max_slew_check_slack_limit]
        set capacitance_ratio [sta::max_capacitance_check_slack_limit]
        puts [format "eco: worst slew %.1f%% and capacitance %.1f%% of their limits in hand (margin %s%%)" \
                  [expr {$slew_ratio * 100}] [expr {$capacitance_ratio * 100}] $::electrical_margin]
        if {$slew == 0 && $slew_ratio < $::electrical_margin / 100.0} {
            set slew 1
        }
        if {$capacitance == 0 && $capacitance_ratio < $::electrical_margin / 100.0} {
            set capacitance 1
        }
    }
    restore_test_cases
    return [list [expr {[sta::worst_slack_cmd max] * 1e9}] \
                 [expr {[sta::worst_slack_cmd min] * 1e9}] \
                 [expr {$slew + $capacitance}]]
}
lassign [extracted_figures] setup hold electrical
puts [format "eco: before  setup %.3f ns  hold %.3f ns  slew and capacitance violations %d" \
          $setup $hold $electrical]

# Test clock balance
source [file dirname [file normalize [info script]]]/clock_balance.tcl
set corrections [test_clock_corrections]
set rebalance 0
foreach {mux cells} $corrections {
    if {$cells != 0} {
        set rebalance 1
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Nothing moves unless the routed database misses. Cells that stay are
# locked, so that only new and resized cells are legalized, and every net
# on a changed or moved cell is routed again.
# The ECO keeps a margin of its own above the corners' extracted slack. A
# round that leaves a miss is followed by another, up to ECO_ROUNDS.
set block [ord::get_db_block]
set repaired 0
while {$repaired < $::env(ECO_ROUNDS)
       && ($rebalance || $setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || $electrical > 0)} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    set rebalanced_nets {}
    if {$rebalance} {
        set rebalanced_nets [apply_test_clock_corrections $corrections]
        set rebalance 0
    }
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    }
    if {$hold < $::env(ECO_HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }

    # Electrical repair comes last, so that it also covers the buffers
    # that hold repair put on long wires (a port wire up a channel).
    if {$electrical > 0 || $hold < $::env(ECO_HOLD_MARGIN)} {
        lift_test_cases
        if {$electrical_margin > 0} {
            repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
        } else {
            repair_design
        }
        restore_test_cases
    }
    join_region_buffers
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name $rebalanced_nets {
        dict set touched $name [$block findNet $name]
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental

    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -output_drc           $::env(OUT)/reports/6_eco_drc.rpt
    incr repaired
    lassign [extracted_figures] setup hold electrical
    puts [format "eco: round %d  setup %.3f ns  hold %.3f ns  slew and capacitance violations %d" \
              $repaired $setup $hold $electrical]
}
if {!$repaired} {
    puts "eco: nothing to repair"
    file copy -force $::env(OUT)/reports/6_route_drc.rpt $::env(OUT)/reports/6_eco_drc.rpt
}

# Router markers and antenna nets, for the stage check
set router_violations 0
set report [open $::env(OUT)/reports/6_eco_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" $line]} {
        incr router_violations
    }
}
close $report
set metrics [open $::env(OUT)/reports/6_eco_metrics.txt w]
puts $metrics "router_violations $router_violations"
puts $metrics "antenna_nets      [check_antennas]"
close $metrics

save_stage 6_eco
