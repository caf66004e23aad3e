# ============================================================================
# regions.tcl
# Regions in front of each partition for its own top logic
# ============================================================================

# Each unit of TOP_REGIONS is kept in the spine in front of its partition.
# A unit's registers are found by their instance names, which synthesis
# keeps. Its gates are found by tracing, because the top is synthesized
# flat and its gates have made-up names: a gate joins a unit when every
# register and partition input that it feeds belongs to that unit alone.
# A gate that also feeds a shared unit (TOP_SHARED_UNITS), another unit,
# another partition or an output port stays free. Joined by nearness
# instead, the arbiter's selection gates went into the regions and its
# grant ran out to every region and back.
proc bare_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc unit_of {name units} {
    foreach unit $units {
        if {[string equal -length [string length $unit] $unit $name]} {
            return $unit
        }
    }
    return ""
}

proc build_regions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Units and their partitions
    set units {}
    foreach entry $::env(TOP_REGIONS) {
        lassign $entry unit partition
        lappend units $unit
        set partition_of($unit) $partition
        set unit_of_partition($partition) $unit
    }
    set named_prefixes [concat $units $::env(TOP_SHARED_UNITS)]

    # Ends: registers by unit, partitions by their unit, everything else
    # shared. Gates are what synthesis left unnamed.
    set label [dict create]
    set free [dict create]
    set ends {}
    foreach inst [$block getInsts] {
        set name [bare_name $inst]
        if {[[$inst getMaster] isBlock]} {
            set unit [expr {[info exists unit_of_partition($name)] ? $unit_of_partition($name) : "shared"}]
        } else {
            set unit [unit_of $name $named_prefixes]
            if {$unit eq ""} {
                dict set free $inst 1
                continue
            }
            if {$unit ni $units} {
                set unit shared
            }
        }
        lappend ends [list $inst $unit]
    }

    # Labels flow back from each end through the gates that feed it. A gate
    # fed back from two labels is shared, and so is everything behind it.
    set queue {}
    foreach end $ends {
        lassign $end inst unit
        lappend queue $inst $unit
    }
    set registers 0
    foreach end $ends {
        lassign $end inst unit
        if {$unit ne "shared" && ![[$inst getMaster] isBlock]} {
            dict set label $inst $unit
            incr registers
        }
    }
    set fed [dict create]
    while {$queue ne {}} {
        set next {}
        foreach {inst unit} $queue {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set driver [$other getInst]
                    if {![$other isOutputSignal] || ![dict exists $free $driver]} {
                        continue
                    }
                    set known [expr {[dict exists $fed $driver] ? [dict get $fed $driver] : ""}]
                    if {$known eq "shared" || $known eq $unit} {
                        continue
                    }
                    set now [expr {$known eq "" ? $unit : "shared"}]
                    dict set fed $driver $now
                    lappend next $driver $now
                }
            }
        }
        set queue $next
    }
    dict for {inst unit} $fed {
        if {$unit ne "shared"} {
            dict set label $inst $unit
        }
    }
    set seeds $registers

    # One region a unit, as wide as its partition and TOP_REGION_DEPTH deep,
    # under the partition's halo. A region of the unit's own width at half
    # density took its wires into a few hundred micrometres of the spine
    # and overflowed there. The shared units stand below the regions, since
    # no other cell may stand in one.
    set groups [dict create]
    set site [[lindex [$block getRows] 0] getSite]
    foreach unit $units {
        set box [[$block findInst $partition_of($unit)] getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set top [expr {[$box yMin] - round($::env(PARTITION_HALO) * $dbu)}]
        set bottom $top
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] <= $middle && $middle <= [$row_box xMax]} {
                set bottom [expr {min($bottom, [$row_box yMin])}]
            }
        }
        set top [expr {$bottom + ($top - $bottom) / [$site getHeight] * [$site getHeight]}]
        set depth [expr {round($::env(TOP_REGION_DEPTH) * $dbu) / [$site getHeight] * [$site getHeight]}]
        set bottom [expr {max($bottom, $top - $depth)}]

        set left [$box xMin]
        set right [$box xMax]
        set region [odb::dbRegion_create $block region_$partition_of($unit)]
        odb::dbBox_create $region $left $bottom $right $top
        dict set groups $unit [odb::dbGroup_create $region group_$partition_of($unit)]
        set count($unit) 0
        puts [format "regions: %s at x %.1f to %.1f um, y %.1f to %.1f um" $partition_of($unit) \
                  [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
                  [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
    }
    set joined 0
    dict for {inst unit} $label {
        if {$unit ne "shared"} {
            [dict get $groups $unit] addInst $inst
            incr count($unit)
            incr joined
        }
    }
    foreach unit $units {
        puts [format "regions: %-18s %5d cells in front of %s" $unit $count($unit) $partition_of($unit)]
    }
    set left_free 0
    dict for {inst flag} $free {
        if {![dict exists $label $inst]} {
            incr left_free
        }
    }
    puts [format "regions: %d registers seeded, %d cells in regions, %d gates outside" \
              $seeds $joined $left_free]
}

# Buffers and inverters that repair puts on a net inside a region, with
# every cell that they connect to in that region, join it. The stage
# scripts call this ahead of each detailed placement. Left out of it,
# legalization pushed them to the region's edge, where they crowded the
# channel between two regions. Buffers that reach a cell outside, the
# clock tree's among them, stay free.
proc join_region_buffers {} {
    set block [ord::get_db_block]
    if {[llength [$block getGroups]] == 0} {
        return
    }
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isFixed]} {
            continue
        }
        set inputs 0
        set outputs 0
        set groups {}
        set outside 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                incr inputs
            } elseif {[$iterm isOutputSignal]} {
                incr outputs
            }
            if {[llength [$net getBTerms]] > 0} {
                incr outside
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set group [[$other getInst] getGroup]
                if {$group eq "NULL"} {
                    incr outside
                } elseif {$group ni $groups} {
                    lappend groups $group
                }
            }
        }
        if {$inputs == 1 && $outputs == 1 && $outside == 0 && [llength $groups] == 1} {
            [lindex $groups 0] addInst $inst
            incr joined
        }
    }
    if {$joined > 0} {
        puts "regions: $joined buffers joined their regions"
    }
}
