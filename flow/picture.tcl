# ============================================================================
# picture.tcl
# Layout picture of one stage from its DEF
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $flow_dir/$::env(LEVEL).cfg.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $::env(MACRO_NAMES) {
    read_lef $::env(SRAM_LEF_DIR)/$master.lef
}
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
    read_lef $lef
}
read_def $::env(OUT)/$::env(STAGE).def

# The grid would hide the cells: its wires are dropped from this session.
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
# Pin shapes are left out: the top's supply pins cover every strap and
# each is marked, which stacks into a band across the die.
save_image -width 1600 -display_option {"Shape Types/Pins" false} $::env(OUT)/$::env(STAGE).png
