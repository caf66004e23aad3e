# ============================================================================
# place.tcl
# Placement, scan stitching and design repair
# ============================================================================

set stage_input 3_pdn
source [file dirname [file normalize [info script]]]/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# The chains follow this placement and are placed again with the rest.
if {[info exists ::env(TOP_REGIONS)]} {
    build_regions
}

# Clock muxes stand where the test clock meets the spine. Left free, the
# placer drew the core clock mux 1.4 mm east towards clk_core, and the test
# clock's last wire to it then had a slew of 0.80 ns, which added 1.3 ns to
# every register's shift clock and a delay chain to the other two muxes.
if {[info exists ::env(CLOCK_MUX_PLACES)]} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    foreach {name x y} $::env(CLOCK_MUX_PLACES) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no clock mux $name"
        }
        set x [expr {round($x * $micron)}]
        set y [expr {round($y * $micron)}]
        set orient ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
                set orient [$row getOrient]
            }
        }
        if {$orient eq ""} {
            error "clock mux $name: no row starts at y = [expr {$y / double($micron)}] um"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
global_placement -density $::env(PLACE_DENSITY)
source [file dirname [file normalize [info script]]]/scan_stitch.tcl

# Tie cells, at first one beside each load
repair_tie_fanout -separation 2 [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout -separation 2 [join $::env(TIEHI_CELL_AND_PORT) /]

# Nearly every tied pin is an SRAM's mask, test data or test address bit,
# held for good, so neighbouring bits of one SRAM share a tie cell up to the
# fanout limit. With one tie for each pin the ties took 1,638 cells. The
# SRAMs' control pins keep a tie each, on the shortest wire. Repair would
# split the shared ties again, so their nets are kept untouched.
proc share_ties {cell_and_port limit span} {
    lassign $cell_and_port cell_name port_name
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set loads [dict create]
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne $cell_name} {
            continue
        }
        set sinks {}
        foreach iterm [[[$tie findITerm $port_name] getNet] getITerms] {
            if {[$iterm getInst] ne $tie} {
                lappend sinks $iterm
            }
        }
        set sink [lindex $sinks 0]
        if {[llength $sinks] != 1 || ![[[$sink getInst] getMaster] isBlock]
            || [string first "\[" [[$sink getMTerm] getName]] < 0} {
            continue
        }
        set box [$sink getBBox]
        dict lappend loads [[$sink getInst] getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $tie $sink]
    }

    set removed 0
    set shared {}
    dict for {load_name entries} $loads {
        set groups {}
        set group {}
        foreach entry [lsort -real -index 0 $entries] {
            if {[llength $group] == $limit || ($group ne {} && [lindex $entry 0] - [lindex $group 0 0] > $span)} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        lappend groups $group
        foreach group $groups {
            set keeper [lindex $group [expr {[llength $group] / 2}] 1]
            set shared_net [[$keeper findITerm $port_name] getNet]
            foreach entry $group {
                lassign $entry x tie sink
                if {$tie eq $keeper} {
                    continue
                }
                set net [$sink getNet]
                $sink disconnect
                $sink connect $shared_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr removed
            }
            if {[llength $group] > 1} {
                lappend shared [$shared_net getName]
            }
        }
    }
    if {$shared ne {}} {
        set_dont_touch [get_nets $shared]
    }
    puts "place: $removed $cell_name cells shared away over [llength $shared] nets"
}
share_ties $::env(TIELO_CELL_AND_PORT) 8 60.0
share_ties $::env(TIEHI_CELL_AND_PORT) 8 60.0

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# The test inputs are held constant by case analysis, under which repair
# leaves their nets alone. They are repaired with it lifted, so that
# scan_en, which reaches every flip-flop, gets its buffer tree, and the
# top's chain inputs get their port buffers.
estimate_parasitics -placement
unset_case_analysis [get_ports -quiet {scan_en test_mode scan_in*}]

# Every port gets its own buffer, the test ports included, which port
# buffering skips while case analysis holds them (sign-off found twelve
# scan and status ports without one).
buffer_ports -inputs -outputs
repair_design
read_sdc $::env(SDC)
join_region_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(OUT)/reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_place
