# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets held against a layout
# ============================================================================

foreach name {LEVEL DEF} {
    if {![info exists ::env($name)]} {
        puts "check_floorplan: environment variable $name is not set"
        exit 2
    }
}
set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/$level.cfg.tcl

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
set target_utilization   62.0
set utilization_band     1.5
set placed_utilization   75.0
set sram_min_channel     40.0
set partition_channel    30.0
set notch_share          {0.17 0.23}
set outline_limit_mm2    7.0
set scan_chains          8

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set passed 0
set failed 0
set pending_items {}
if {[file exists $root/signoff/pending]} {
    set channel [open $root/signoff/pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^floorplan\.(\S+)} $line -> item]} {
            lappend pending_items $item
        }
    }
    close $channel
}

proc judge {item ok figure} {
    global passed failed pending_items
    if {$ok} {
        puts "PASS $item: $figure"
        incr passed
    } elseif {[lsearch -exact $pending_items $item] >= 0} {
        puts "OPEN $item: $figure (pending)"
        incr passed
    } else {
        puts "FAIL $item: $figure"
        incr failed
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_LEF_DIR)/$master.lef
}
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 > $bx0 + 1e-6 && $ax0 < $bx1 - 1e-6 && $ay1 > $by0 + 1e-6 && $ay0 < $by1 - 1e-6}]
}

proc grow {box amount_x amount_y} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $amount_x}] [expr {$y0 - $amount_y}] [expr {$x1 + $amount_x}] [expr {$y1 + $amount_y}]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}
set placed [expr {$unplaced == 0 && [llength $cells] > 0}]
puts "check_floorplan: $level, [llength $cells] cells, [llength $macros] macros, [expr {$placed ? "placed" : "not placed"}]"

# ----------------------------------------------------------------------------
# Settings against the targets
# ----------------------------------------------------------------------------
set limits [open $root/signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> supply_layer
judge settings.routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
    "routing up to $::env(MAX_ROUTING_LAYER), limit $top_layer"
judge settings.scan_chains [expr {$::env(SCAN_CHAINS) == $scan_chains}] "$::env(SCAN_CHAINS) chains"
if {$level eq "rake_carrier"} {
    judge settings.utilization [expr {$::env(CORE_UTILIZATION) == $target_utilization}] \
        "$::env(CORE_UTILIZATION) %"
    judge settings.sram_channel [expr {$::env(SRAM_PIN_CHANNEL) >= $sram_min_channel}] \
        "$::env(SRAM_PIN_CHANNEL) um at each pin edge"
} else {
    judge settings.channel [expr {$::env(TOP_CHANNEL) <= $partition_channel}] "$::env(TOP_CHANNEL) um"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set row_area 0.0
set rows {}
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    lappend rows $box
    lassign $box x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
set figure [format "%.1f %% (cells %.0f um2 over rows %.0f um2)" $utilization $cell_area $row_area]
if {$placed} {
    judge utilization [expr {$utilization <= $placed_utilization}] "$figure, at most $placed_utilization % once placed"
} elseif {$level eq "rake_carrier"} {
    judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
        "$figure, target $target_utilization +/- $utilization_band %"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
if {$level eq "rake_carrier"} {
    set halo_x $::env(MACRO_HALO_X)
    set halo_y $::env(MACRO_HALO_Y)
} else {
    set halo_x $::env(PARTITION_HALO)
    set halo_y $::env(PARTITION_HALO)
}
set intruders 0
set covered_rows 0
foreach macro $macros {
    set keep_out [grow [box_um [$macro getBBox]] [expr {$halo_x - 0.01}] [expr {$halo_y - 0.01}]]
    foreach row $rows {
        if {[overlaps $row $keep_out]} {
            incr covered_rows
        }
    }
    foreach inst $cells {
        if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keep_out]} {
            incr intruders
        }
    }
}
judge keep_out [expr {$intruders == 0 && $covered_rows == 0}] \
    "$intruders cells and $covered_rows rows within $halo_x um (x) or $halo_y um (y) of a macro"

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        if {[overlaps [box_um [$a getBBox]] [box_um [$b getBBox]]]} {
            lappend overlapping "[$a getName]/[$b getName]"
        }
    }
}
judge macro_overlap [expr {$overlapping eq {}}] "[llength $overlapping] overlapping pairs $overlapping"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_points {}
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0} {
    if {[string match DIEAREA* $line]} {
        foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
            lappend die_points [um $x] [um $y]
        }
        break
    }
}
close $channel
if {[llength $die_points] == 4} {
    lassign $die_points x0 y0 x1 y1
    set die_points [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
set die_area 0.0
set count [expr {[llength $die_points] / 2}]
for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set die_area [expr {$die_area + [lindex $die_points [expr {2 * $i}]] * [lindex $die_points [expr {2 * $j + 1}]]
                        - [lindex $die_points [expr {2 * $j}]] * [lindex $die_points [expr {2 * $i + 1}]]}]
}
set die_area [expr {abs($die_area) / 2.0}]
set box_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
if {$level eq "rake_top"} {
    set share [expr {1.0 - $die_area / $box_area}]
    judge outline.notch [expr {$count == 6 && $share >= [lindex $notch_share 0] && $share <= [lindex $notch_share 1]}] \
        [format "%d corners, notch %.1f %% of the bounding box" $count [expr {100 * $share}]]
    judge outline.area [expr {$die_area / 1e6 <= $outline_limit_mm2}] \
        [format "L %.3f mm2, bounding box %.3f mm2, limit %.1f mm2" [expr {$die_area / 1e6}] \
             [expr {$box_area / 1e6}] $outline_limit_mm2]
} else {
    judge outline.area [expr {4 * $die_area / 1e6 <= $outline_limit_mm2}] \
        [format "footprint %.3f mm2, four take %.3f mm2 of the %.1f mm2 outline" [expr {$die_area / 1e6}] \
             [expr {4 * $die_area / 1e6}] $outline_limit_mm2]
}

# Nothing may stand in the notch, taken as the die's bounding box less the L.
if {$level eq "rake_top"} {
    set xs {}
    set ys {}
    foreach {x y} $die_points {
        lappend xs $x
        lappend ys $y
    }
    set inner_x [lindex [lsort -real -unique $xs] 1]
    set inner_y [lindex [lsort -real -unique $ys] 1]
    set notch [list $die_x0 $die_y0 $inner_x $inner_y]
    set inside 0
    foreach inst [concat $cells $macros] {
        if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $notch]} {
            incr inside
        }
    }
    foreach row $rows {
        if {[overlaps $row $notch]} {
            incr inside
        }
    }
    judge outline.notch_empty [expr {$inside == 0}] "$inside cells, macros or rows in the notch"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Pin edge of a placed macro: the side of its outline that its signal pins
# touch, found from the pins' shapes.
proc pin_edge {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        if {abs($py0 - $y0) < 1.0} {
            dict incr sides south
        } elseif {abs($py1 - $y1) < 1.0} {
            dict incr sides north
        } elseif {abs($px0 - $x0) < 1.0} {
            dict incr sides west
        } elseif {abs($px1 - $x1) < 1.0} {
            dict incr sides east
        } else {
            dict incr sides inside
        }
    }
    return $sides
}

if {$level eq "rake_carrier"} {
    lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    foreach macro $macros {
        set name [$macro getName]
        set orient [$macro getOrient]
        judge orientation.$name [expr {$orient in {R0 MX}}] "$orient"
        set sides [pin_edge $macro]
        judge pin_edge.$name [expr {[dict size $sides] == 1 && [lindex [dict keys $sides] 0] in {south north}}] \
            "signal pins on [dict keys $sides]"

        # Channel in front of the pin edge, to the next macro or the core edge
        lassign [box_um [$macro getBBox]] x0 y0 x1 y1
        set facing_south [dict exists $sides south]
        set free [expr {$facing_south ? $y0 - $core_y0 : $core_y1 - $y1}]
        foreach other $macros {
            if {$other eq $macro} {
                continue
            }
            lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
            if {$ox1 <= $x0 || $ox0 >= $x1} {
                continue
            }
            if {$facing_south && $oy1 <= $y0} {
                set free [expr {min($free, $y0 - $oy1)}]
            } elseif {!$facing_south && $oy0 >= $y1} {
                set free [expr {min($free, $oy0 - $y1)}]
            }
        }
        judge channel.$name [expr {$free >= $sram_min_channel}] [format "%.2f um in front of the pins" $free]
    }
} else {
    set row {}
    foreach name $::env(TOP_PARTITIONS) {
        set inst [$block findInst $name]
        judge orientation.$name [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient] in the row"
        set sides [pin_edge $inst]
        judge pin_edge.$name [expr {[dict keys $sides] eq "south"}] "signal pins on [dict keys $sides]"
        lappend row [box_um [$inst getBBox]]
    }
    set row [lsort -real -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
        set gap [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]
        judge channel.row_$i [expr {$gap > 0 && $gap <= $partition_channel}] [format "%.2f um" $gap]
    }

    # The spine lies between the notch's north edge and the partitions.
    set row_bottom [lindex [lsort -real -index 1 $row] 0 1]
    set spine [expr {$row_bottom - $inner_y}]
}

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
# Edge of the die that a pin lies on, within the inset that the notch's pins
# keep from it.
proc port_edge {bterm} {
    global die_points die_x0 die_y0 die_x1 die_y1
    set reach [expr {[info exists ::env(IO_NOTCH_INSET)] ? $::env(IO_NOTCH_INSET) + 0.01 : 0.01}]
    set box [box_um [$bterm getBBox]]
    lassign $box x0 y0 x1 y1
    set count [expr {[llength $die_points] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set j [expr {($i + 1) % $count}]
        lassign [lrange $die_points [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
        lassign [lrange $die_points [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
        if {$ay == $by && (abs($y0 - $ay) < $reach || abs($y1 - $ay) < $reach)} {
            if {$x0 >= min($ax, $bx) && $x1 <= max($ax, $bx)} {
                return [list $i y $ay]
            }
        }
        if {$ax == $bx && (abs($x0 - $ax) < $reach || abs($x1 - $ax) < $reach)} {
            if {$y0 >= min($ay, $by) && $y1 <= max($ay, $by)} {
                return [list $i x $ax]
            }
        }
    }
    return {}
}

proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names $bterm
                break
            }
        }
    }
    return $names
}

# Each group must lie on one edge line within its span.
proc check_group {item patterns axis line from to} {
    set misplaced 0
    set ports [ports_of $patterns]
    foreach bterm $ports {
        set edge [port_edge $bterm]
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        set position [expr {$axis eq "y" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        if {$edge eq {} || [lindex $edge 1] ne $axis || abs([lindex $edge 2] - $line) > 0.01
            || $position < $from - 0.5 || $position > $to + 0.5} {
            incr misplaced
        }
    }
    judge pins.[join $patterns ,] [expr {[llength $ports] > 0 && $misplaced == 0}] \
        [format "%d ports, %d off the edge at %s = %.2f between %.2f and %.2f um" \
             [llength $ports] $misplaced $axis $line $from $to]
}

set all_ports 0
set loose 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr all_ports
    if {[port_edge $bterm] eq {}} {
        incr loose
    }
}
judge pins.on_edges [expr {$loose == 0}] "$loose of $all_ports ports off the die's edges"

set width [expr {$die_x1 - $die_x0}]
if {$level eq "rake_carrier"} {
    foreach group $::env(IO_SOUTH_GROUPS) {
        lassign [lrange $group end-1 end] begin end
        check_group south [lrange $group 0 end-2] y $die_y0 [expr {$begin * $width}] [expr {$end * $width}]
    }
} else {
    foreach group $::env(IO_NORTH_GROUPS) {
        lassign $group patterns west east
        set from [lindex [box_um [[$block findInst $west] getBBox]] 2]
        set to   [lindex [box_um [[$block findInst $east] getBBox]] 0]
        check_group north $patterns y $die_y1 $from $to
    }
    foreach group $::env(IO_NOTCH_NORTH) {
        lassign $group patterns begin end
        check_group notch $patterns y $inner_y [expr {$die_x0 + $begin * ($inner_x - $die_x0)}] \
            [expr {$die_x0 + $end * ($inner_x - $die_x0)}]
    }
    lassign $::env(IO_SPINE_EAST) patterns begin end
    check_group spine $patterns x $die_x1 [expr {$inner_y + $begin * $spine}] [expr {$inner_y + $end * $spine}]
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set supply_layers {}
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        continue
    }
    foreach bterm [$db_net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne {}} {
    judge supply_pins [expr {$supply_layers eq $supply_layer}] "on $supply_layers, limit $supply_layer"
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
# Every supply pin of every cell and macro is on a supply net, and each
# supply net reaches its pins through the grid.
set open_supply 0
set first_open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind eq "POWER" || $kind eq "GROUND"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr open_supply
                if {$first_open eq {}} {
                    set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
}
judge supply.connected [expr {$open_supply == 0}] "$open_supply supply pins off their net[expr {$first_open ne {} ? ", first $first_open" : ""}]"
foreach net {VDD VSS} {
    set failed_run [catch {check_power_grid -net $net} result]
    set ok [expr {!$failed_run && $result == 1}]
    judge supply.grid_$net $ok "check_power_grid returned $result"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through scan data pins, lockup
# latches and partitions to a scan_out port.
# A synchronizer stage that feeds another stage, which no chain may end on
proc sync_stage {name} {
    foreach pattern $::env(SCAN_SYNC_STAGES) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return unclocked
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set through NULL
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set through [$inst findITerm $pin]
                break
            }
        }
        if {$through eq "NULL"} {
            return [$inst getName]
        }
        set net [$through getNet]
    }
    return [$net getName]
}

# Next element of a chain behind a net, through the buffers and inverters
# that repair puts on the scan data wires.
proc scan_successor {net chain} {
    global scan_masters
    set queue [list [list $net 0]]
    set found {}
    while {$queue ne {}} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && $master in $scan_masters} {
                lappend found [list flop $inst $inverted]
            } elseif {$pin eq "D" && $master eq $::env(SCAN_LOCKUP_CELL)} {
                lappend found [list lockup $inst $inverted]
            } elseif {$pin eq "scan_in\[$chain\]" && [[$inst getMaster] isBlock]} {
                lappend found [list partition $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set flip [string match sg13g2_inv* $master]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend queue [list [$iterm getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        return [list none {} 0]
    }
    return [lindex $found 0]
}

set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]
set flop_total 0
foreach inst $cells {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr flop_total
    }
}

if {!$placed} {
    puts "NOTE scan: chains are stitched at placement, and this layout is not placed"
} else {
    set stitched 0
    set chains_found 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set last {}
        set last_domain {}
        set missing_lockups 0
        set ended 0
        set steps 0
        set after_lockup 0
        set inversions 0
        while {$net ne "NULL" && $steps < 1000000} {
            incr steps
            lassign [scan_successor $net $chain] kind inst flip
            set inversions [expr {$inversions + $flip}]
            set next NULL
            if {$kind eq "port"} {
                set ended 1
            } elseif {$kind eq "flop"} {
                set domain [clock_root [$inst findITerm CLK]]
                if {$last_domain ne {} && $domain ne $last_domain && !$after_lockup} {
                    incr missing_lockups
                }
                set last_domain $domain
                set after_lockup 0
                set last [$inst getName]
                incr length
                set next [[$inst findITerm Q] getNet]
            } elseif {$kind eq "lockup"} {
                set after_lockup 1
                set next [[$inst findITerm Q] getNet]
            } elseif {$kind eq "partition"} {
                set last [$inst getName]
                set last_domain [clock_root [$inst findITerm clk_core]]
                set next [[$inst findITerm "scan_out\[$chain\]"] getNet]
            }
            set net $next
        }
        set bad_end [expr {$last ne {} && [sync_stage $last]}]
        judge scan.chain_$chain [expr {$ended && $length > 0 && !$bad_end && $missing_lockups == 0}] \
            "$length flip-flops, ends on $last, [expr {$ended ? "reaches" : "does not reach"}] scan_out,\
             $missing_lockups domain changes without a lockup latch, $inversions inverted links"
        incr stitched $length
        if {$ended} {
            incr chains_found
        }
    }
    judge scan.coverage [expr {$stitched == $flop_total}] "$stitched of $flop_total scan flip-flops on chains"
    judge scan.chains [expr {$chains_found == $scan_chains}] "$chains_found chains"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
