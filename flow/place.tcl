# ============================================================================
# place.tcl
# Placement, scan stitching and design repair
# ============================================================================

set stage_input 3_pdn
source [file dirname [file normalize [info script]]]/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# The chains follow this placement and are placed again with the rest.
global_placement -density $::env(PLACE_DENSITY)
source [file dirname [file normalize [info script]]]/scan_stitch.tcl

# One tie cell for each load, beside it
repair_tie_fanout -separation 2 [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout -separation 2 [join $::env(TIEHI_CELL_AND_PORT) /]

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# The test inputs are held constant by case analysis, under which repair
# leaves their nets alone. They are repaired with it lifted, so that
# scan_en, which reaches every flip-flop, gets its buffer tree, and the
# top's chain inputs get their port buffers.
estimate_parasitics -placement
unset_case_analysis [get_ports -quiet {scan_en test_mode scan_in*}]

# Every port gets its own buffer, the test ports included, which port
# buffering skips while case analysis holds them (sign-off found twelve
# scan and status ports without one).
buffer_ports -inputs -outputs
repair_design
read_sdc $::env(SDC)
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    > $::env(OUT)/reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_place
