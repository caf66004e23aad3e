# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]

# Clock root of a pin: the port, or the clock mux, that its clock comes from
# through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return unclocked
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set through NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set through $input
                break
            }
        }
        if {$through eq "NULL"} {
            return [$inst getName]
        }
        set net [$through getNet]
    }
    return [$net getName]
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Takes a net off whatever drove it before stitching (in the netlist a tie
# cell holds scan_out low, at times through a buffer), and removes those
# cells and their nets once nothing else uses them.
proc free_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [$other isInputSignal]} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach load [$input getITerms] {
                if {![$load isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$input getBTerms]] == 0} {
                free_net $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Flip-flops by domain, in snake order
# ----------------------------------------------------------------------------
set band [expr {round($::env(SCAN_ROW_BAND) * $dbu)}]
set by_domain [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [$inst getLocation] x y
    set row_band [expr {$y / $band}]
    set along [expr {$row_band % 2 ? -$x : $x}]
    dict lappend by_domain [clock_root [$inst findITerm CLK]] [list $row_band $along $inst]
}

# Partitions on the chains, in name order; their clock domain comes last in
# each chain so that it enters them without a lockup latch.
set partitions {}
foreach inst [$block getInsts] {
    if {[string match $::env(SCAN_PARTITION_MASTER) [[$inst getMaster] getName]]} {
        lappend partitions [list [$inst getName] $inst]
    }
}
set partitions [lsort -dictionary -index 0 $partitions]
set last_domain {}
if {$partitions ne {}} {
    set last_domain [clock_root [[lindex $partitions 0 1] findITerm clk_core]]
}
set domains [lsort -dictionary [dict keys $by_domain]]
if {$last_domain in $domains} {
    set domains [concat [lsearch -all -inline -not -exact $domains $last_domain] [list $last_domain]]
}

# A segment must not end on a synchronizer stage that feeds another stage,
# since the next domain's lockup latch, a partition or scan_out would then
# load it. The last flop that is not such a stage moves to the end of the
# segment.
proc sync_inner {name} {
    foreach pattern $::env(SCAN_SYNC_STAGES) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc sync_off_end {flops} {
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [sync_inner [[lindex $flops $last] getName]]} {
        incr last -1
    }
    if {$last < 0 || $last == [llength $flops] - 1} {
        return $flops
    }
    return [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

# Each domain's snake is cut into one segment per chain.
set segments [dict create]
foreach domain $domains {
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_domain $domain]]]
    set total [llength $ordered]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set flops {}
        foreach entry [lrange $ordered $first $last] {
            lappend flops [lindex $entry 2]
        }
        dict set segments $domain $chain [sync_off_end $flops]
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]
set tie_pin  [lindex $::env(TIEHI_CELL_AND_PORT) 1]
set report [open $::env(OUT)/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    foreach domain $domains {
        foreach inst [dict get $segments $domain $chain] {
            lappend members [list $inst $domain]
        }
    }

    set tail [port_net "scan_in\[$chain\]"]
    set previous {}
    set chain_lockups 0
    foreach member $members {
        lassign $member inst domain
        if {$previous ne {} && $domain ne [lindex $previous 1]} {
            set name "scan_lockup_${chain}_$chain_lockups"
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)] $name]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_high] ${name}_tie]
            [$latch findITerm D] connect $tail
            [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [output_net [$tie findITerm $tie_pin] ${name}_reset]
            set tail [output_net [$latch findITerm Q] ${name}_q]
            incr chain_lockups
        }
        [$inst findITerm SCD] connect $tail
        set tail [output_net [$inst findITerm Q] "scan_chain_${chain}_[$inst getName]"]
        set previous $member
    }
    foreach entry $partitions {
        set part [lindex $entry 1]
        set input [$part findITerm "scan_in\[$chain\]"]
        $input disconnect
        $input connect $tail
        set output [$part findITerm "scan_out\[$chain\]"]
        if {[$output getNet] ne "NULL"} {
            $output disconnect
        }
        set tail [output_net $output "scan_chain_${chain}_[$part getName]"]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        free_net $old
        $port disconnect
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $port connect $tail

    set last_name [expr {$members eq {} ? "none" : [[lindex $members end 0] getName]}]
    puts $report [format "chain %d  flops %5d  lockups %d  partitions %d  last %s" \
                      $chain [llength $members] $chain_lockups [llength $partitions] $last_name]
    incr lockups $chain_lockups
}
close $report
puts "scan: $chain_count chains stitched over [llength $domains] clock domains, $lockups lockup latches"

# Lockup latches and their ties join the supply nets
global_connect
