# ============================================================================
# floorplan.tcl
# Outline, tracks, macros, halos and pins
# ============================================================================

source [file dirname [file normalize [info script]]]/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        set site_width [expr {[$site getWidth] / double($dbu)}]
        set row_height [expr {[$site getHeight] / double($dbu)}]
    }
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc row_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + [$box getDX] / double($dbu) * [$box getDY] / double($dbu)}]
    }
    return $area
}

# Cell area after the scan swap
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cell area %.0f um2 with scan flip-flops" $cell_area]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The kit's own Metal1 to Metal5 tracks miss the cells' pin grid, so each of
# these layers gets 0.48 um in x and 0.42 um in y.
proc make_layer_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# ----------------------------------------------------------------------------
# Partition: SRAMs along the core's edges
# ----------------------------------------------------------------------------
# Each side of the core keeps a stack hanging from the north edge and one
# standing on the south edge. Below the north row the west and east stacks
# never share a height, so every pin channel opens sideways onto rows and
# none has to drain through the narrow gap between two SRAMs.
proc place_srams {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set edge(north) [expr {[$core yMax] / double($dbu)}]
    set edge(south) [expr {[$core yMin] / double($dbu)}]
    set left  [expr {[$core xMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu)}]

    set queue(west) [instances_of $::env(SRAM_WEST_MASTER)]
    set queue(east) [instances_of $::env(SRAM_EAST_MASTER)]
    lassign [macro_size $::env(SRAM_WEST_MASTER)] width(west) height(west)
    lassign [macro_size $::env(SRAM_EAST_MASTER)] width(east) height(east)
    foreach side {west east} {
        set wanted [llength [lsearch -all -index 0 -exact $::env(SRAM_PLACES) $side]]
        if {$wanted != [llength $queue($side)]} {
            error "[llength $queue($side)] $side SRAMs for $wanted places"
        }
        set reach($side,north) $edge(north)
        set reach($side,south) $edge(south)
    }

    foreach place $::env(SRAM_PLACES) {
        lassign $place side anchor gap orient inset
        if {$inset eq ""} {
            set inset 0.0
        }
        if {$side eq "west"} {
            set x [expr {ceil(($left + $inset) / $::site_width) * $::site_width}]
        } else {
            set x [expr {floor(($right - $inset - $width(east)) / $::site_width) * $::site_width}]
        }
        set name [lindex $queue($side) 0]
        set queue($side) [lrange $queue($side) 1 end]
        if {$anchor eq "north"} {
            set y [expr {floor(($reach($side,north) - $gap - $height($side)) / $::row_height) * $::row_height}]
            set reach($side,north) $y
        } else {
            set y [expr {ceil(($reach($side,south) + $gap - $edge(south)) / $::row_height) * $::row_height + $edge(south)}]
            set reach($side,south) [expr {$y + $height($side)}]
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        [$block findInst $name] setPlacementStatus FIRM
    }

    # Logic height left between the two stacks of each side
    set field 1e9
    foreach side {west east} {
        set field [expr {min($field, $reach($side,north) - $reach($side,south))}]
    }
    return $field
}

proc floorplan_partition {core_width core_height} {
    set margin_x $::env(CORE_MARGIN_X)
    set margin_y $::env(CORE_MARGIN_Y)
    set die_width  [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    initialize_floorplan -site $::env(PLACE_SITE) \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    make_layer_tracks

    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }
    set field [place_srams]
    cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width 10
    return $field
}

if {$::env(LEVEL) eq "rake_carrier"} {
    lassign [macro_size $::env(SRAM_WEST_MASTER)] west_width
    lassign [macro_size $::env(SRAM_EAST_MASTER)] east_width
    set core_width [expr {$west_width + $east_width + $::env(SRAM_NORTH_GAP)}]
    set core_width [snap_up $core_width $site_width]

    # The rows lost to the SRAMs and halos do not depend on the height, so
    # one trial outline gives the height for the target utilization.
    set trial_height [snap_up 1400 $row_height]
    floorplan_partition $core_width $trial_height
    set blocked [expr {$core_width * $trial_height - [row_area]}]
    if {[info exists ::env(CORE_HEIGHT)]} {
        set core_height $::env(CORE_HEIGHT)
    } else {
        set needed [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0) + $blocked}]
        set core_height [expr {round($needed / $core_width / $row_height) * $row_height}]
    }
    set field [floorplan_partition $core_width $core_height]
    if {$field < $::env(SRAM_PIN_CHANNEL)} {
        error [format "core height %.2f um leaves %.2f um between the SRAM stacks" $core_height $field]
    }
    puts [format "floorplan: core %.2f x %.2f um, rows %.0f um2, macros and halos %.0f um2, field %.2f um" \
              $core_width $core_height [row_area] $blocked $field]
    puts [format "floorplan: utilization %.1f %%" [expr {100.0 * $cell_area / [row_area]}]]
}

# ----------------------------------------------------------------------------
# Top: L outline and partitions
# ----------------------------------------------------------------------------
# The partitions stand in one row and face the spine below them with their
# south edges. The notch that the front end fills lies under the spine's
# west part, and a foot at the east end closes the L. The notch is made as
# deep as it takes to cover the given share of the bounding box, so the
# outline follows the partition's abstract.
if {$::env(LEVEL) eq "rake_top"} {
    lassign [macro_size $::env(PARTITION_MASTER)] part_width part_height
    set margin  [snap_up $::env(TOP_EDGE_MARGIN) $site_width]
    set spine   $::env(TOP_SPINE_HEIGHT)
    set pitch   [expr {floor(($part_width + $::env(TOP_CHANNEL)) / $site_width) * $site_width}]
    set columns [llength $::env(TOP_PARTITIONS)]
    set width   [snap_up [expr {2 * $margin + ($columns - 1) * $pitch + $part_width}] $site_width]
    set notch_width [expr {$width - [snap_up $::env(TOP_FOOT_WIDTH) $site_width]}]

    set share $::env(TOP_NOTCH_SHARE)
    set above [expr {$spine + $part_height + $margin}]
    set notch_height [expr {$share * $width * $above / ($notch_width - $share * $width)}]
    set notch_height [expr {round($notch_height / $row_height) * $row_height}]
    set north_y [snap_up [expr {$notch_height + $spine}] $row_height]
    set height  [snap_up [expr {$north_y + $part_height + $margin}] $row_height]
    set inset   $::env(CORE_MARGIN)

    set die_polygon [list $notch_width 0 $width 0 $width $height 0 $height 0 $notch_height \
                         $notch_width $notch_height]
    set core_polygon [list [expr {$notch_width + $inset}] $inset [expr {$width - $inset}] $inset \
                          [expr {$width - $inset}] [expr {$height - $inset}] $inset [expr {$height - $inset}] \
                          $inset [expr {$notch_height + $inset}] [expr {$notch_width + $inset}] [expr {$notch_height + $inset}]]
    initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_polygon -core_area $core_polygon
    make_layer_tracks

    set x $margin
    foreach name $::env(TOP_PARTITIONS) {
        place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
        [$block findInst $name] setPlacementStatus FIRM
        set x [expr {$x + $pitch}]
    }
    set halo $::env(PARTITION_HALO)
    cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

    set box_area [expr {$width * $height}]
    set notch_area [expr {$notch_width * $notch_height}]
    puts [format "floorplan: partition %.2f x %.2f um, spine %.2f um, foot %.2f um" \
              $part_width $part_height [expr {$north_y - $notch_height}] [expr {$width - $notch_width}]]
    puts [format "floorplan: bounding box %.2f x %.2f um, notch %.2f x %.2f um (%.1f %%), L %.3f mm2" \
              $width $height $notch_width $notch_height [expr {100.0 * $notch_area / $box_area}] \
              [expr {($box_area - $notch_area) / 1e6}]]
    puts [format "floorplan: rows %.0f um2, cell area %.0f um2, utilization %.1f %%" \
              [row_area] $cell_area [expr {100.0 * $cell_area / [row_area]}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc ports_by_bit {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

# Each interface's pins are spread evenly over its own stretch of an edge,
# in bus order, alternating between the edge's two pin layers.
# A pin is 0.72 um long, and its centre lies half that inside the die.
proc spread_pins {patterns layers from to fixed along} {
    set ports [ports_by_bit $patterns]
    if {$ports eq {}} {
        error "pin group $patterns matches no port"
    }
    set step [expr {($to - $from) / [llength $ports]}]
    set position [expr {$from + $step / 2}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$along eq "x"} {
            set location [list [expr {round($position / 0.48) * 0.48}] $fixed]
            set size {0.2 0.72}
        } else {
            set location [list $fixed [expr {round($position / 0.42) * 0.42}]]
            set size {0.72 0.2}
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set position [expr {$position + $step}]
        incr index
    }
}

proc inst_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set die_width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
if {$::env(LEVEL) eq "rake_carrier"} {
    foreach group $::env(IO_SOUTH_GROUPS) {
        lassign [lrange $group end-1 end] begin end
        spread_pins [lrange $group 0 end-2] $::env(IO_PLACER_V) \
            [expr {$begin * $die_width}] [expr {$end * $die_width}] 0.36 x
    }
} else {
    foreach group $::env(IO_NORTH_GROUPS) {
        lassign $group patterns west east
        spread_pins $patterns $::env(IO_PLACER_V) [lindex [inst_box $west] 2] [lindex [inst_box $east] 0] \
            [expr {$die_height - 0.36}] x
    }
    foreach group $::env(IO_NOTCH_NORTH) {
        lassign $group patterns begin end
        spread_pins $patterns $::env(IO_PLACER_V) [expr {$begin * $notch_width}] [expr {$end * $notch_width}] \
            [expr {$notch_height + $::env(IO_NOTCH_INSET) + 0.36}] x
    }
    lassign $::env(IO_SPINE_EAST) patterns begin end
    spread_pins $patterns $::env(IO_PLACER_H) [expr {$notch_height + $begin * $spine}] \
        [expr {$notch_height + $end * $spine}] [expr {$die_width - 0.36}] y
}

save_stage 1_floorplan
