# ============================================================================
# check_common.tcl
# Verdicts and the flat design common to the checks
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# An item is open where signoff/pending lists its own key. Rows whose key
# holds a colon belong to sign-off.
set passed  0
set failed  0
set opened  0
set pending_items {}
if {[file exists $root/signoff/pending]} {
    set channel [open $root/signoff/pending]
    foreach line [split [read $channel] "\n"] {
        set key [lindex [regexp -inline {\S+} $line] 0]
        if {$key ne "" && ![string match #* $key] && [string first : $key] < 0} {
            lappend pending_items $key
        }
    }
    close $channel
}

proc judge {item ok figure limit} {
    if {$ok} {
        set verdict PASS
        incr ::passed
    } elseif {$item in $::pending_items} {
        set verdict OPEN
        incr ::opened
    } else {
        set verdict FAIL
        incr ::failed
    }
    puts "$verdict $item: $figure ($limit)"
}

proc finish {} {
    puts "$::passed passed, $::failed failed, $::opened open"
    exit [expr {$::failed > 0 ? 1 : 0}]
}

# A check that cannot run fails under the key of its session, which no
# pending row can open.
proc cannot_run {message} {
    puts "FAIL $::check_key: $message"
    incr ::failed
    finish
}

proc require_environment {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            cannot_run "environment variable $name is not set"
        }
    }
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            cannot_run "cannot read $file"
        }
    }
}

# Takes one setting from the flow's loader as it stands there, so that the
# checks read the same kit files as the layout.
proc loader_setting {name} {
    set channel [open $::root/flow/load.tcl]
    set text [read $channel]
    close $channel
    set command {}
    foreach line [split $text "\n"] {
        if {$command eq {} && ![string match "set $name *" [string trim $line]]} {
            continue
        }
        append command $line "\n"
        if {[info complete $command]} {
            return [uplevel #0 $command]
        }
    }
    cannot_run "flow/load.tcl sets no $name"
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
proc read_parasitics {file args} {
    if {[catch {read_spef {*}$args $file} message]} {
        cannot_run "read_spef $args $file: $message"
    }
}

# The top's parasitics at one corner, stitched with the partition's by
# scripts/stitch_spef.py, and its table of the nets that cross a
# partition's edge
proc flat_parasitics {corner} {
    set folder $::env(DESIGN_DIR)/flat
    return [list $folder/7_finish_$corner.spef $folder/7_finish_$corner.tsv]
}

# The wire capacitance of a net at one corner, in pF. Where the report
# gives a range, its ends are equal for wires.
proc wire_capacitance {net corner} {
    set name [get_full_name $net]
    if {[catch {with_output_to_variable text [list report_net -scene $corner -digits 8 $name]} message]
        || ![regexp {Wire capacitance: ([0-9.]+(?:[eE][-+]?[0-9]+)?)} $text -> capacitance]} {
        cannot_run "corner $corner: no wire capacitance of net $name in report_net"
    }
    return $capacitance
}

# Every net on a partition pin must hold the top's part and the
# partition's part: its wire capacitance as read at the table's corner
# must be the sum of both in the table, and the table must list every
# such pin.
proc check_boundary_nets {corner table instances} {
    set sources [dict create top $::env(DESIGN_DIR)/7_finish_$corner.spef \
                     partition $::env(PARTITION_DIR)/7_finish_$corner.spef]
    set channel [open $table]
    set rows {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^# (top|partition)\t(.*)$} $line -> level file]} {
            if {[file normalize $file] ne [file normalize [dict get $sources $level]]} {
                cannot_run "$table was stitched from $file, not from [dict get $sources $level]"
            }
            dict unset sources $level
            continue
        }
        if {$line eq "" || [string match "net\t*" $line]} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]
            || ![string is double -strict [lindex $fields 3]]} {
            cannot_run "unparsed line of $table: $line"
        }
        lappend rows $fields
    }
    close $channel
    if {[dict size $sources] > 0} {
        cannot_run "$table names no [join [dict keys $sources] { or }] SPEF"
    }

    # Pins
    set listed [dict create]
    foreach row $rows {
        foreach name [split [lindex $row 1] ,] {
            dict set listed $name [lindex $row 0]
        }
    }
    set pins [dict create]
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            set name [get_full_name $pin]
            if {![dict exists $listed $name]} {
                cannot_run "$name joins the top, and $table lists no net on it"
            }
            dict set pins $name $pin
        }
    }
    if {[dict size $pins] != [dict size $listed]} {
        cannot_run "$table lists [dict size $listed] partition pins, the netlist has [dict size $pins]"
    }

    # Both parts of each net
    set worst 0.0
    foreach row $rows {
        lassign $row name pin_names top_part partition_part
        set pin [dict get $pins [lindex [split $pin_names ,] 0]]
        set wire [wire_capacitance [get_nets -of_objects $pin] $corner]
        set sum [expr {$top_part + $partition_part}]
        set difference [expr {abs($wire - $sum)}]
        if {$difference > 2e-7 + 1e-5 * $sum} {
            cannot_run [format "net %s on %s has %.4f fF of wire, and its parts sum to %.4f fF\
                (top %.4f fF, partition %.4f fF)" $name $pin_names [expr {$wire * 1e3}] \
                [expr {$sum * 1e3}] [expr {$top_part * 1e3}] [expr {$partition_part * 1e3}]]
        }
        set worst [expr {max($worst, $difference)}]
    }
    puts [format "corner %s: %d nets on %d partition pins hold both parts, largest difference %.5f fF" \
              $corner [llength $rows] [dict size $pins] [expr {$worst * 1e3}]]
}

# The level's final netlist and extracted parasitics, and at the top the
# partition's netlist and the stitched parasitics of both levels.
# Environment: LEVEL, DESIGN_DIR (the level's build folder) and, at the
# top, PARTITION_DIR. Sets level, partition_instances, macro_masters, sdc,
# netlists and spef_files.
proc load_flat_design {corners mode} {
    global root level partition_instances macro_masters sdc netlists spef_files
    require_environment {LEVEL DESIGN_DIR PDK_ROOT FLOW_HOME}
    set level $::env(LEVEL)
    if {![file readable $root/flow/$level.cfg.tcl]} {
        cannot_run "no layout settings for level $level"
    }

    # Settings of the level and of the partition, which holds the SRAMs
    unset -nocomplain ::env(PARTITION_MASTER)
    source $root/flow/$level.cfg.tcl
    set partition_instances {}
    set netlists [list $::env(DESIGN_DIR)/7_finish.v]
    if {[info exists ::env(PARTITION_MASTER)]} {
        require_environment {PARTITION_DIR}
        set partition $::env(PARTITION_MASTER)
        set partition_instances $::env(TOP_PARTITIONS)
        lappend netlists $::env(PARTITION_DIR)/7_finish.v
        source $root/flow/$partition.cfg.tcl
    }
    set macro_masters $::env(MACRO_NAMES)
    loader_setting ::env(PLATFORM_DIR)
    set corner_files [loader_setting corner_files]

    set sdc $root/constraints/$level.$mode.sdc
    set spef_files {}
    set boundary_tables {}
    foreach corner $corners {
        if {$partition_instances eq {}} {
            lappend spef_files $::env(DESIGN_DIR)/7_finish_$corner.spef
        } else {
            lassign [flat_parasitics $corner] spef table
            lappend spef_files $spef
            lappend boundary_tables $table
        }
    }
    require_files [concat $netlists $spef_files $boundary_tables $sdc]

    # Libraries
    define_corners {*}$corners
    foreach corner $corners {
        if {![dict exists $corner_files $corner]} {
            cannot_run "flow/load.tcl has no libraries for corner $corner"
        }
        lassign [dict get $corner_files $corner] cells macro_suffix
        read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cells
        foreach master $macro_masters {
            read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${master}_$macro_suffix.lib
        }
    }

    # Netlists
    foreach file $netlists {
        if {[catch {read_verilog $file} message]} {
            cannot_run "read_verilog $file: $message"
        }
    }
    if {[catch {link_design $level} message]} {
        cannot_run "link_design $level: $message"
    }
    foreach name $partition_instances {
        set cell [get_cells -quiet $name]
        if {$cell eq "" || [get_property $cell ref_name] ne $partition} {
            cannot_run "no instance $name of $partition in the netlist"
        }
        if {[llength [get_cells -quiet $name/*]] == 0} {
            cannot_run "$name is a black box: the netlist of $partition did not link"
        }
    }

    # Parasitics, one file a corner. At the top it holds the partitions'
    # nets too, and each net that crosses a partition's edge whole. Read
    # from two files, such a net keeps only one file's part.
    foreach corner $corners file $spef_files {
        read_parasitics $file -corner $corner
    }

    # Constraints against the built tree
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        cannot_run "read_sdc $sdc: $message"
    }
    set_propagated_clock [all_clocks]

    # Every driver that has a load must have parasitics at every corner.
    # Drivers of nets without loads (the deskew SRAMs' unused B_DOUT) have
    # none.
    foreach corner $corners {
        with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
        if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
            || ![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> drivers]} {
            cannot_run "unparsed parasitic annotation report"
        }
        set missing {}
        foreach name [split [string trim $drivers] "\n"] {
            set name [string trim $name]
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                lappend missing $name
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
                lappend missing $name
            }
        }
        if {$missing ne {} || $partial > 0} {
            cannot_run "corner $corner: [llength $missing] loaded drivers without parasitics\
                (first [lindex $missing 0]), $partial partly annotated"
        }
    }
    if {$partition_instances ne {}} {
        foreach corner $corners table $boundary_tables {
            check_boundary_nets $corner $table $partition_instances
        }
    }
}
