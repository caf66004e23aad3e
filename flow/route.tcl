# ============================================================================
# route.tcl
# Global and detailed routing
# ============================================================================

set stage_input 5_cts
source [file dirname [file normalize [info script]]]/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Antenna diodes at partition inputs
# ----------------------------------------------------------------------------
# A partition's abstract gives its inputs a gate area, but the router's
# antenna repair does not count it, and sign-off found wires to two
# partition inputs over the ratio. Each signal input of a partition gets a
# diode beside its pin, outside the partition. In front of a partition
# with a region the diode joins the region's group, since legalization
# otherwise pushed it out below the region, up to 130 um from its pin,
# and sign-off found the wire to u_carrier3/smp_data[30] over the ratio
# (run 23).
# The repairs after global routing may put a buffer between a diode and
# its pin, so every input whose net then lacks a diode gets one again
# (u_carrier0/rst_core_n at an antenna ratio of 269, run 26).
set ::partition_diodes 0
proc place_partition_diodes {} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
    set micron [$block getDbUnitsPerMicron]
    set placed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set covered 0
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] getName] eq $::env(PARTITION_DIODE)} {
                    set covered 1
                }
            }
            if {$covered} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - 6 * $micron}]
            } else {
                set y [expr {[$box yMax] + 2 * $micron}]
            }
            set diode [odb::dbInst_create $block $diode_master partition_diode_$::partition_diodes]
            [$diode findITerm A] connect $net
            set group [$block findGroup group_[$inst getName]]
            if {$group ne "NULL"} {
                $group addInst $diode
            }
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr ::partition_diodes
            incr placed
        }
    }
    global_connect
    return $placed
}

if {[info exists ::env(PARTITION_DIODE)]} {
    set diodes [place_partition_diodes]
    join_region_buffers
    detailed_placement
    puts "route: $diodes diodes at partition inputs"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The incremental route opens ahead of the repairs, so that every net they
# change or move is routed again before detailed routing.
global_route -verbose -congestion_report_file $::env(OUT)/reports/6_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_antennas
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(PARTITION_DIODE)]} {
    puts "route: [place_partition_diodes] diodes at partition inputs after the repairs"
}
join_region_buffers
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/6_congestion_final.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $::env(OUT)/reports/6_route_drc.rpt
check_antennas

save_stage 6_route
