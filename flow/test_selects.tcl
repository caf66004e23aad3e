# ============================================================================
# test_selects.tcl
# Buffer chain from test_mode to the clock mux selects
# ============================================================================

# test_mode reaches the select pins of the clock muxes through a buffer
# chain of its own, laid from the port buffer along the pins' middle row,
# with two leaf buffers in series beside each pin. Left to repair, the long
# test_mode net reached the host mux's select with a slew of 1.83 ns at the
# slow corner, which the timer takes into the mux's output slew. A single leaf fed from
# the chain switched the sample mux's select 0.6 ps slower than its clock
# input at the fast corner; the first leaf of the pair gives the second a
# sharp input. The chain is laid once the clock tree has placed the muxes.
proc test_select_buffer {master x y input} {
    set block [ord::get_db_block]
    set name test_select_[expr {[llength $::test_select_cells] / 2}]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::test_select_cells $name ${name}_net
    return $net
}

# Buffers and inverters that drove nothing but a select pin go with it.
proc prune_buffers {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$input eq "NULL"} {
            return
        }
        set net $input
    }
}

proc drive_test_selects {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set database [ord::get_db]
    set chain_master [$database findMaster $::env(TEST_SELECT_BUFFER)]
    set leaf_master [$database findMaster $::env(TEST_SELECT_LEAF)]
    set spacing [expr {round($::env(TEST_SELECT_SPACING) * $dbu)}]

    # The select pins, and the port buffer's net that the chain starts from
    set leaves {}
    foreach name $::env(TEST_SELECT_PINS) {
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for select pin $name"
        }
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "select pin $name is missing or unconnected"
        }
        set box [$iterm getBBox]
        lappend leaves [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set port [$block findBTerm $::env(TEST_SELECT_PORT)]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no port $::env(TEST_SELECT_PORT)"
    }
    set port_loads [[$port getNet] getITerms]
    if {[llength $port_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
        error "$::env(TEST_SELECT_PORT) has no port buffer"
    }
    set driver [[[lindex $port_loads 0] getInst] findITerm X]
    set source_net [$driver getNet]
    set box [[$driver getInst] getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The chain leaves the port buffer, turns at the select pins' middle row
    # and runs along it, one branch each way, with a buffer every spacing.
    set rows [lsort -integer [lmap leaf $leaves {lindex $leaf 1}]]
    set trunk_y [lindex $rows [expr {[llength $rows] / 2}]]
    set stem [expr {abs($trunk_y - $root_y)}]
    set ::test_select_cells {}
    set stem_net [test_select_buffer $chain_master $root_x $root_y $source_net]
    set distance 0
    while {$distance + $spacing < $stem} {
        incr distance $spacing
        set y [expr {$trunk_y > $root_y ? $root_y + $distance : $root_y - $distance}]
        set stem_net [test_select_buffer $chain_master $root_x $y $stem_net]
    }
    set offset [expr {$distance + $spacing - $stem}]
    foreach side {1 -1} {
        set branch [lsort -integer -index 0 [lmap leaf $leaves {
            set run [expr {$side * ([lindex $leaf 0] - $root_x)}]
            if {$run < 0 || ($run == 0 && $side < 0)} continue
            list $run {*}$leaf
        }]]
        set net $stem_net
        set next $offset
        foreach leaf $branch {
            lassign $leaf run x y iterm
            while {$next < $run} {
                set net [test_select_buffer $chain_master [expr {$root_x + $side * $next}] $trunk_y $net]
                incr next $spacing
            }
            set old_net [$iterm getNet]
            $iterm disconnect
            prune_buffers $old_net
            set leaf_net [test_select_buffer $leaf_master $x $y $net]
            set leaf_net [test_select_buffer $leaf_master $x $y $leaf_net]
            $iterm connect $leaf_net
        }
    }
    set_dont_touch $::test_select_cells
    puts [format "cts: test_mode reaches %d select pins through %d buffers, trunk at y %.1f um" \
              [llength $leaves] [expr {[llength $::test_select_cells] / 2}] [expr {$trunk_y / double($dbu)}]]
}
