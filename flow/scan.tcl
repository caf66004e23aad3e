# ============================================================================
# scan.tcl
# Scan flip-flops in place of plain ones
# ============================================================================

# This stage runs before the power grid, because the kit's scan cells cannot
# be swapped in once the grid is built.
set stage_input 1_floorplan
source [file dirname [file normalize [info script]]]/load.tcl

set block [ord::get_db_block]
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
}

# Swap by rebuilding
# Each plain flip-flop is replaced by its scan twin under the same name, with
# its pins joined again and the scan enable on SCE. SCD stays open until the
# chains are stitched after a first placement.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $plain]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable_net
    incr swapped
}
puts "scan: $swapped flip-flops swapped"

# Clock gate test enables
# Synthesis leaves the test enable of the gates that it infers tied low or
# open, and every gate must be open during shift.
set gates 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    set driven 0
    if {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            set driven 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match *tie* [[[$iterm getInst] getMaster] getName]]} {
                set driven 1
            }
        }
    }
    if {!$driven} {
        if {$net ne "NULL"} {
            $enable disconnect
        }
        $enable connect $scan_enable_net
        incr gates
    }
}
puts "scan: $gates clock gates joined to scan_en"

set plain_left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_df* [$master getName]]} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr plain_left
    }
}
if {$plain_left > 0} {
    error "$plain_left flip-flops have no scan twin"
}

save_stage 2_scan
