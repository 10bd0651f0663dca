set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAIN OF EACH SCAN FLOP
# The clock is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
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
            break
        }
        set cell [$driver getInst]
        set master_name [[$cell getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match BUF* $master_name]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set domains {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

# ORDER BY LOCATION
# Flops are taken in 10 um bands from south to north, west to east in one band
# and back in the next, so neighbours in a chain are neighbours on the die.
# A synchronizer's second stage follows its first stage at once, so no chain
# ends on a first stage and the first stage feeds only its own second stage.
# First stages are the scalar stage_first flops of bvh_sync, and pipeline
# registers that happen to share the name are buses.
set band [expr {10 * $dbu}]
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $sorted {lindex $item 2}]
}

# The second stage is found through the few gates that invert the data or
# apply the synchronous reset between the two flops.
proc second_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[string match SDFH* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found $load
                    }
                } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "[$inst getName] reaches [llength $found] flops, a synchronizer's first stage reaches one"
    }
    return [lindex $found 0]
}

proc pair_synchronizers {flops} {
    set partners {}
    set second {}
    foreach inst $flops {
        if {[regexp {\.stage_first$} [$inst getName]]} {
            set partner [second_stage $inst]
            dict set partners [$inst getName] $partner
            dict set second [$partner getName] 1
        }
    }
    set ordered {}
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $second $name]} {
            continue
        }
        lappend ordered $inst
        if {[dict exists $partners $name]} {
            lappend ordered [dict get $partners $name]
        }
    }
    return $ordered
}

# CHAINS
# Chains 0 to 14 share the clk flops in equal lengths, chain 15 takes the
# cfg_clk flops. A cut never falls between the two stages of a synchronizer.
set core_flops [pair_synchronizers [serpentine [dict get $domains clk] $band]]
set ring_flops [pair_synchronizers [serpentine [dict get $domains cfg_clk] $band]]

set chains {}
set core_count [llength $core_flops]
set start 0
for {set chain 0} {$chain < 15} {incr chain} {
    set end [expr {($chain + 1) * $core_count / 15}]
    if {$end < $core_count && [regexp {\.stage_first$} [[lindex $core_flops [expr {$end - 1}]] getName]]} {
        incr end
    }
    lappend chains [lrange $core_flops $start [expr {$end - 1}]]
    set start $end
}
lappend chains $ring_flops

# STITCHING
# SDFH has only QN, so each flop shifts in the inverse of its predecessor.
# scan_out is driven through the buffer that synthesis put after its tie cell.
proc net_of_output {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report "# Scan chains in shift order, written by flow/scan_stitch.tcl"
set chain 0
foreach flops $chains {
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of_output $block [$inst findITerm QN] "scan_net_${chain}_[$inst getName]"]
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tie_net [[[$driver getInst] findITerm A] getNet]
        [[$driver getInst] findITerm A] connect $previous
    } elseif {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tie_net $out_net
        [$block findBTerm "scan_out\[$chain\]"] connect $previous
    } else {
        error "scan_out\[$chain\] is not driven by a tie cell"
    }
    foreach iterm [$tie_net getITerms] {
        set cell [$iterm getInst]
        if {[string match TIELO* [[$cell getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $tie_net
            break
        }
    }

    puts $report "chain $chain [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $chain has [llength $flops] flops"
    incr chain
}
close $report
