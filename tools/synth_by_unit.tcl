# ============================================================================
# synth_by_unit.tcl
# Synthesis with the named units kept apart
# ============================================================================

# Each unit is built where it stands, under the times of the whole design,
# so that the sum of the units stays comparable with the flat netlist.
set_keep_hierarchy -in_place $::env(SYNTH_UNITS)

source [file join [file dirname [info script]] synth.tcl]

report_cell_usage > $out/reports/synth_cells_by_unit.txt
