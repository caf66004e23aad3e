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
foreach corner $corners {
    lassign [dict get $corner_files $corner] cells macro_suffix
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cells
    foreach master $::env(MACRO_NAMES) {
        read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${master}_$macro_suffix.lib
    }
}

# A partition without timing views yet is placed as a black box.
foreach {corner lib} [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}] {
    if {$corner ni $corners} {
        continue
    }
    if {[file exists $lib]} {
        read_liberty -corner $corner $lib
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
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------------
proc save_stage {name} {
    write_db  $::env(OUT)/$name.odb
    write_def $::env(OUT)/$name.def
}
