# ============================================================================
# pdn.tcl
# Power grid and supply connections
# ============================================================================

set stage_input 2_scan
source [file dirname [file normalize [info script]]]/load.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(PDN_TOP_LAYER) -width $::env(PDN_TOP_WIDTH) \
    -pitch $::env(PDN_TOP_PITCH) -offset $::env(PDN_TOP_OFFSET)
add_pdn_connect -grid core -layers [list Metal1 $::env(PDN_TOP_LAYER)]
if {[info exists ::env(PDN_POWER_LAYER)]} {
    add_pdn_stripe -grid core -layer $::env(PDN_POWER_LAYER) -width $::env(PDN_POWER_WIDTH) \
        -pitch $::env(PDN_POWER_PITCH) -offset $::env(PDN_POWER_OFFSET)
    add_pdn_connect -grid core -layers [list $::env(PDN_TOP_LAYER) $::env(PDN_POWER_LAYER)]
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The SRAMs' supply pins stand upright on Metal4, so Metal5 straps cross
# them and join the top straps above.
if {$::env(MACRO_NAMES) ne {}} {
    define_pdn_grid -name sram -macro -cells [join $::env(MACRO_NAMES) |] -voltage_domains CORE \
        -grid_over_boundary
    add_pdn_stripe -grid sram -layer $::env(PDN_MACRO_LAYER) -width $::env(PDN_MACRO_WIDTH) \
        -pitch $::env(PDN_MACRO_PITCH) -offset $::env(PDN_MACRO_OFFSET)
    add_pdn_connect -grid sram -layers [list Metal4 $::env(PDN_MACRO_LAYER)]
    add_pdn_connect -grid sram -layers [list $::env(PDN_MACRO_LAYER) $::env(PDN_TOP_LAYER)]
}

# The partitions' supply pins on the top straps' layer are joined from the
# power layer above, which crosses them.
if {[info exists ::env(PARTITION_MASTER)]} {
    define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE \
        -grid_over_boundary
    add_pdn_connect -grid partition -layers [list $::env(PDN_TOP_LAYER) $::env(PDN_POWER_LAYER)]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
