# ============================================================================
# load.tcl
# Libraries, settings and the previous stage's database
# ============================================================================

foreach name {LEVEL OUT} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set flow_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 8
}
set_thread_count $::env(THREADS)
file mkdir $::env(OUT) $::env(OUT)/reports

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set ::env(PLATFORM_DIR)  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::env(TECH_LEF)      $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set ::env(SC_LEF)        $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set ::env(PLACE_SITE)    CoreSite
source $flow_dir/$::env(LEVEL).cfg.tcl
source $flow_dir/regions.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_LEF_DIR)/$master.lef
}
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# A session times the slow and fast corners together, or one corner alone
# where CORNER names it (timing views). Macros have a fast view at -55 C
# only, the nearest to the fast corner.
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C.lib   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
define_corners {*}$corners
set corner_libs [dict create]
foreach corner $corners {
    lassign [dict get $corner_files $corner] cells macro_suffix
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cells
    dict lappend corner_libs $corner $::env(PLATFORM_DIR)/lib/$cells
    foreach master $::env(MACRO_NAMES) {
        read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${master}_$macro_suffix.lib
        dict lappend corner_libs $corner $::env(SRAM_LIB_DIR)/${master}_$macro_suffix.lib
    }
}

# A partition without timing views yet is placed as a black box.
foreach {corner lib} [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}] {
    if {$corner ni $corners} {
        continue
    }
    if {[file exists $lib]} {
        read_liberty -corner $corner $lib
        dict lappend corner_libs $corner $lib
    } else {
        puts "load: no timing view $lib"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists stage_input]} {
    read_db $::env(OUT)/$stage_input.odb
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

if {[info exists ::env(SDC)]} {
    read_sdc $::env(SDC)
}
set_timing_derate -early [expr {1.0 - $::env(OCV_DERATE)}]
set_timing_derate -late  [expr {1.0 + $::env(OCV_DERATE)}]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Wire estimates and extraction
# ----------------------------------------------------------------------------
# Sign-off times the slow corner with maximum RC and the fast one with
# minimum RC, its capacitance 12% above and below the nominal extraction.
# The flow scales resistance and capacitance alike by 11%, which read the
# partition's worst path a little worse than sign-off, and scales the
# platform's estimates the same way, so that repairs before routing aim at
# those corners.
set rc_factors {slow 1.11 typ 1.0 fast 0.89}

# The platform's RC script sets vias to a tenth of the kit's resistance;
# the kit's values (ohms) are used for estimates and extraction alike.
set via_ohms {Cont 22.0 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2}

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc_lines [split [read $platform_rc] \n]
close $platform_rc
foreach corner $corners {
    set factor [dict get $rc_factors $corner]
    foreach line $platform_rc_lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
            continue
        }
        set arguments [lrange $line 1 end]
        set via [expr {"-via" in $arguments ? [lindex $arguments [lsearch $arguments -via]+1] : ""}]
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            if {[lindex $arguments $i] ni {-resistance -capacitance}} {
                continue
            }
            set value [lindex $arguments [incr i]]
            if {$via ne "" && [lindex $arguments $i-1] eq "-resistance"} {
                set value [expr {[dict get $via_ohms $via] / 1000.0}]
            }
            lset arguments $i [expr {$value * $factor}]
        }
        [lindex $line 0] {*}$arguments -corner $corner
    }
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# The routed stages time shift beside the functional mode, each corner a
# scene of its own, so that hold repair covers the test clock's paths too.
# The functional constraints must then be read with set_mode func first.
# The shift constraints are read a second time once the clocks propagate,
# because their port budgets follow the tree's arrivals.
proc add_shift_mode {name} {
    read_sdc -mode shift $::env(SDC_SHIFT)
    foreach corner $::corners {
        read_spef -name shift_$corner $::env(OUT)/${name}_$corner.spef
        define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner] -spef shift_$corner
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    read_sdc -mode shift $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    set_mode func
}

proc extract_corners {name} {
    foreach {layer ohms} $::via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $::env(OUT)/$name.spef
    foreach corner $::corners {
        set factor [dict get $::rc_factors $corner]
        set spef $::env(OUT)/${name}_$corner.spef
        exec python3 $::flow_dir/../scripts/scale_spef.py $::env(OUT)/$name.spef $spef $factor
        read_spef -corner $corner $spef
        if {"shift_$corner" in [lmap scene [sta::scenes] {$scene name}]} {
            read_spef -name shift_$corner $spef
        }
    }
}

# ----------------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------------
proc save_stage {name} {
    write_db  $::env(OUT)/$name.odb
    write_def $::env(OUT)/$name.def
}
