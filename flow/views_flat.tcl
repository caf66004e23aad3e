# ============================================================================
# views_flat.tcl
# Timing view of the top, partitions timed flat
# ============================================================================

# The partitions are timed from their final netlist and the stitched
# parasitics of both levels, as flat timing and the view check read them,
# rather than through the partition's own Liberty view.
set flow_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $flow_dir] scripts check_common.tcl]
set check_key views_flat
require_environment {LEVEL CORNER DESIGN_DIR PARTITION_DIR SDC VIEW_DIR}
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Settings and kit
# ----------------------------------------------------------------------------
# The kit files are the layout's own, as flow/load.tcl sets them.
loader_setting ::env(PLATFORM_DIR)
set corner_files [loader_setting corner_files]

unset -nocomplain ::env(PARTITION_MASTER)
source $flow_dir/$::env(LEVEL).cfg.tcl
if {![info exists ::env(PARTITION_MASTER)]} {
    error "$::env(LEVEL) holds no partition"
}
set level      $::env(DESIGN_NAME)
set partition  $::env(PARTITION_MASTER)
set instances  $::env(TOP_PARTITIONS)
source $flow_dir/$partition.cfg.tcl

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_LEF_DIR)/$master.lef
}

define_corners $corner
lassign [dict get $corner_files $corner] cells macro_suffix
read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/$cells
foreach master $::env(MACRO_NAMES) {
    read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${master}_$macro_suffix.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# The hierarchy is kept, because the stitched SPEF names the partition
# pins and the partitions' nets by their hierarchical names.
read_verilog $::env(DESIGN_DIR)/7_finish.v
read_verilog $::env(PARTITION_DIR)/7_finish.v
link_design -hier $level
foreach name $instances {
    if {[llength [get_cells -quiet $name/*]] == 0} {
        error "$name is empty: the netlist of $partition did not link"
    }
}

lassign [flat_parasitics $corner] spef boundary_table
require_files [list $spef $boundary_table]
read_spef -corner $corner $spef

# Every driver with a load must have parasitics. The deskew SRAMs' unused
# B_DOUT pins drive nothing and have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
    || ![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> drivers]} {
    error "unparsed parasitic annotation report"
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
    error "[llength $missing] loaded drivers without parasitics (first [lindex $missing 0]),\
        $partial partly annotated"
}
puts "parasitics: [llength [split [string trim $drivers] "\n"]] drivers without load or parasitics, $partial partly annotated"
check_boundary_nets $corner $boundary_table $instances

# ----------------------------------------------------------------------------
# Constraints and view
# ----------------------------------------------------------------------------
# Functional constraints without driving cells
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_TOOL_SETTINGS)]} {
    source $::env(VIEW_TOOL_SETTINGS)
}

file mkdir $::env(VIEW_DIR)
write_timing_model -corner $corner -library_name ${level}_$corner $::env(VIEW_DIR)/${level}_$corner.lib
