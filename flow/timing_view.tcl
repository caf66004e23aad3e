# ============================================================================
# timing_view.tcl
# OpenSTA timing model of a level, one corner
# ============================================================================

# Written from exactly the netlists, SPEF files and constraints that flat
# timing reads. The model holds late clock-to-output arcs only, so the
# hand-off keeps the layout tool's views.
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts check_common.tcl]

set check_key timing_view
require_environment {LEVEL CORNER VIEW_DIR}
set corner $::env(CORNER)
set check_key timing_view.$::env(LEVEL).$corner

# Functional constraints without driving cells
set ::env(SDC_FOR_VIEWS) 1
load_flat_design $corner func

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${level}_$corner $::env(VIEW_DIR)/${level}_$corner.lib
puts "wrote $::env(VIEW_DIR)/${level}_$corner.lib from [join $netlists {, }] and [join $spef_files {, }]"
