# ============================================================================
# check_hold_buffers.tcl
# Hold-buffer area against the level's standard-cell area
# ============================================================================

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set check_key hold_buffers
require_environment {LEVEL DESIGN_DIR OUT PDK_ROOT FLOW_HOME}
set level $::env(LEVEL)
set check_key hold_buffers.$level
if {![file readable $root/flow/$level.cfg.tcl]} {
    cannot_run "no layout settings for level $level"
}
source $root/flow/$level.cfg.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set area_limit_pct  2.0

# Hold repair names every buffer that it inserts hold<N>, whatever cell it
# chose. It also turns some existing buffers, port buffers among them, into
# delay cells, which serve hold alone, so a delay cell under any other name
# counts whole as well.
set hold_name       {^hold[0-9]+$}
set delay_cells     sg13g2_dlygate*

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
loader_setting ::env(PLATFORM_DIR)
loader_setting ::env(TECH_LEF)
loader_setting ::env(SC_LEF)
set lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
foreach master $::env(MACRO_NAMES) {
    lappend lefs $::env(SRAM_LEF_DIR)/$master.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
    lappend lefs {*}$::env(EXTRA_LEFS)
}
set def $::env(DESIGN_DIR)/7_finish.def
require_files [concat $lefs $def]
foreach lef $lefs {
    read_lef $lef
}
if {[catch {read_def $def} message]} {
    cannot_run "read_def $def: $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Standard cells leave out fill, SRAMs and partitions.
set cell_area    0.0
set cell_count   0
set hold_area    0.0
set hold_count   0
set delay_area   0.0
set delay_count  0
set by_master    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || $master_name in $::env(FILL_CELLS)} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp $hold_name [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        set kind "hold buffer"
    } elseif {[string match $delay_cells $master_name]} {
        set delay_area [expr {$delay_area + $area}]
        incr delay_count
        set kind "other name"
    } else {
        continue
    }
    dict set by_master [list $kind $master_name] area $area
    dict update by_master [list $kind $master_name] entry {
        dict incr entry count
    }
}
if {$cell_count == 0} {
    cannot_run "no standard cell in $def"
}

set total [expr {$hold_area + $delay_area}]
set share [expr {100.0 * $total / $cell_area}]
judge $check_key [expr {$share < $area_limit_pct}] \
    [format "%.3f %% (%.1f of %.1f um2): %d hold buffers %.1f um2, %d other delay cells %.1f um2" \
         $share $total $cell_area $hold_count $hold_area $delay_count $delay_area] \
    "under $area_limit_pct %"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir $::env(OUT)
set report $::env(OUT)/hold_buffers.$level.rpt
set channel [open $report w]
puts $channel "Hold buffers of $level in $def"
puts $channel [format "Standard cells  %8d  %12.1f um2" $cell_count $cell_area]
puts $channel [format "Hold buffers    %8d  %12.1f um2" [expr {$hold_count + $delay_count}] $total]
puts $channel [format "Share           %8s  %12.3f %%" "" $share]
puts $channel ""
set row "%-12s %-24s %6s %10s %12s"
puts $channel [format $row Name Master Cells "Cell um2" "Total um2"]
puts $channel [string repeat - 68]
foreach key [lsort [dict keys $by_master]] {
    lassign $key kind master_name
    set count [dict get $by_master $key count]
    set area  [dict get $by_master $key area]
    puts $channel [format $row $kind $master_name $count [format %.2f $area] [format %.1f [expr {$count * $area}]]]
}
close $channel
puts "report $report"

finish
