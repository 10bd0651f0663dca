# TOUCH-UP ON THE ROUTED DATABASE
# The last misses of a routed database (the second threshold-only repair's,
# the touch-up's own for the last touch-up, or the setup round's), mended by
# ECO: the session reads the extracted database and changes only the cells
# and nets named below; the nets of every cell it changes, adds or moves lose
# their wires, and the route follows in a session of its own (flow/repair_route.tcl).
# Run 018 left three kinds of miss in sign-off (runs/018):
#   clock-pin slew at TT, 60.554 ps on one register behind a leaf buffer;
#   two data pins over the slew limit at the end of nets routed around a
#   node-buffer macro, whose drivers the setup round had already grown to
#   BUFx24;
#   two M4 spacing violations between wires and the keep-out's obstruction,
#   at the input pins of two cells placed 0.15 um from its west edge.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_slew.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
write_timing_reports $out_dir
file rename -force $out_dir/timing_summary.txt $out_dir/timing_summary_before.txt

# Each cell's place, orientation and master before the touch-up. A cell whose
# entry changes, or that is new, has the wires of all its nets removed.
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $states
}
set states_before [cell_states $block]
set reroute_nets {}

# GLOBAL ROUTE OF THE CHANGED NETS ON M6 AND M7
# The nets that the touch-up changes are routed globally on M6 and M7, the
# layers of lowest resistance. The route stage's resistance-aware global
# route had put the clock nets there (run 018: 49 of the 66 um of
# clknet_leaf_429_clk_regs, 166 of the 173 um of the branch net above it),
# but the incremental global route takes a leaf clock net as a signal net,
# and without this a first touch-up of run 018 routed that leaf net on M2 and
# M3 and the branch net on M4 and M5: the leaf's registers and the FIFO
# macro's clock pin came later, hold at FF fell to -23.3 ps and the port
# registers went to 69.5 ps from the mean (runs/019).
remove_fillers
set_routing_layers -signal M6-M7 -clock M6-M7
set_global_routing_layer_adjustment M6-M7 0.15
global_route -start_incremental

# CLOCK-PIN SLEW AT TT
# flow/clock_slew_tt.tcl lists the clock nets at or over its limit at TT.
# A net's worst pin at SS is scaled by the slew wanted at TT over the slew
# read there (the wire's share does not change with the corner), and the
# net's driver grows in its own flavour until that pin is under the scaled
# figure at SS. A larger buffer changes its footprint, so the leaf net and
# the branch net above it are routed again; hold is repaired after this.
# A net whose driver is already the largest buffer, or still over the target
# once grown, is split: its register and clock-gate pins at or over 95% of
# the target move to a copy of its driver, placed at their centre and fed by
# the driver's input net. In run 022 clknet_leaf_364_clk_regs, a BUFx24
# leaf with both node-buffer macros of one pair (25 fF each) and 16
# registers, read 65.37 ps at TT on nb_wr_index[7], at the end of the wire
# towards the west macro. Both nets and the branch net above them are routed
# again.
proc clock_slew_split {sinks name target} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    set driver_term [$net getFirstOutput]
    if {$driver_term eq "NULL"} {
        error "clock net $name has no driver"
    }
    set driver [$driver_term getInst]
    set master [$driver getMaster]
    set input_net ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    if {$input_net eq "" || $input_net eq "NULL"} {
        error "the driver [$driver getName] of clock net $name has no input net"
    }
    set moving {}
    set kept {}
    set sum_x 0
    set sum_y 0
    foreach pin [dict get $sinks $name] {
        if {[get_property $pin slew_max] >= 0.95 * $target} {
            lappend moving $pin
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        } else {
            lappend kept $pin
        }
    }
    if {[llength $moving] == 0 || [llength $kept] == 0} {
        error "clock net $name: no split leaves pins on both nets ([llength $moving] at or over\
            [format %.2f [expr {0.95 * $target}]] ps, [llength $kept] under)"
    }
    set count [llength $moving]
    set copy_name [$driver getName]_split
    set copy [odb::dbInst_create $block $master $copy_name]
    if {$copy eq "NULL"} {
        error "no copy $copy_name of [$driver getName]"
    }
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setOrient [$driver getOrient]
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${name}_split]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $copy_net
        }
    }
    foreach pin $moving {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $copy_net
    }
    dict set sinks $name $kept
    dict set sinks [$copy_net getName] $moving
    dict set ::reroute_nets $name 1
    puts [format "clock net %s split: %d pins at or over %.2f ps at SS moved to %s (%s) on %s, %d pins stay" \
        $name $count [expr {0.95 * $target}] $copy_name [$master getName] [$copy_net getName] [llength $kept]]
    return $sinks
}

set clock_target_tt $::env(CLOCK_SLEW_TARGET)
set sinks [clock_slew_sinks]
set channel [open $::env(CLOCK_SLEW_TT)]
set clock_grown 0
set clock_split 0
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) ([\d.]+)$} $line -> name slew_tt]} {
        error "unparsed line of $::env(CLOCK_SLEW_TT): $line"
    }
    if {![dict exists $sinks $name]} {
        error "clock net $name of $::env(CLOCK_SLEW_TT) has no register clock pin here"
    }
    set slew_ss [clock_slew_worst $sinks $name]
    set target_ss [expr {$slew_ss * $clock_target_tt / $slew_tt}]
    puts [format "clock net %s: %.2f ps at TT, %.2f ps at SS; target %.2f ps at SS for %.1f ps at TT" \
        $name $slew_tt $slew_ss $target_ss $clock_target_tt]
    set grown [clock_slew_grow $sinks $name $target_ss]
    if {$grown == 0 || [clock_slew_worst $sinks $name] >= $target_ss} {
        set sinks [clock_slew_split $sinks $name $target_ss]
        incr clock_split
    } else {
        incr clock_grown
    }
}
close $channel
puts "clock-pin slew: $clock_grown drivers grown, $clock_split nets split"

# DATA SLEW
# Every net with a pin over the slew limit at SS on the extraction is routed
# again. Its driver, if a buffer that is not yet the largest, first grows in
# its own flavour until the net's pins are within 90% of the limit. A net
# still over that then gets a buffer of its driver's cell halfway between
# the driver and its farthest load, which the legalizer takes to the nearest
# row. In run 018 both such nets ran from a BUFx24 west of a node-buffer
# macro to a buffer east of it, 55 and 65 um apart, and the router took
# them round the macros, about 250 um (401 ps at the far pin): the global
# router detoured them in the repair stage and again, after their drivers
# grew, in the setup round, since the upper layers over that macro are full.
report_check_types -max_slew -violators > $out_dir/slew_before.rpt
set channel [open $out_dir/slew_before.rpt]
set slow_nets {}
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit slew]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        error "no pin $name of the slew report"
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        error "clock net [get_full_name $net] over the data slew limit"
    }
    dict set slow_nets [get_full_name $net] $limit
}
close $channel
proc net_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set inserted 0
dict for {name limit} $slow_nets {
    set net [get_nets $name]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set master [get_property $driver ref_name]
    foreach larger [clock_slew_larger $master] {
        if {[net_worst_slew $net] <= 0.9 * $limit} {
            break
        }
        replace_cell $driver $larger
    }
    puts [format "slow net %s: driver %s %s > %s, worst pin %.1f ps; routed again" $name [get_full_name $driver] \
        $master [get_property $driver ref_name] [net_worst_slew $net]]
    dict set reroute_nets $name 1
    if {[net_worst_slew $net] > 0.9 * $limit} {
        set db_driver [sta::sta_to_db_inst $driver]
        set box [$db_driver getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far_x $driver_x
        set far_y $driver_y
        set far 0
        foreach iterm [[sta::sta_to_db_net $net] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $far} {
                set far $distance
                set far_x $x
                set far_y $y
            }
        }
        set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $far_y) / 2.0 / $dbu}]
        incr inserted
        set result [insert_buffer -buffer_cell [get_property $driver ref_name] -net [get_nets $name] \
            -location [list $x $y] -buffer_name touchup_slew -net_name touchup_slew_net]
        if {$result eq "" || $result eq "NULL"} {
            error "no buffer inserted on $name"
        }
        set buffer [get_full_name $result]
        puts [format "slow net %s: buffer %s inserted at (%.1f, %.1f), halfway to a load %.1f um away" \
            $name $buffer $x $y [expr {$far / double($dbu)}]]
    }
}
puts "data slew: [dict size $slow_nets] nets over the limit, $inserted buffers inserted"

# SETUP AND HOLD
# As in the setup round: sizing alone for setup, hold buffers for hold.
repair_timing -setup -sequence sizeup,vt_swap,swap -setup_margin 5 -repair_tns 100 -max_utilization 70
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 4 -max_buffer_percent 2 -max_utilization 70

# CLEARANCE AT THE KEEP-OUT
# The router left M4 wire ends 0.061 um from the keep-out's obstruction at
# the input pins of cells that stand 0.15 um from its edge, where the wire
# comes round the keep-out to the pin. Each cell of a net in the input's
# router violation report (VIOLATIONS) that stands within KEEPOUT_CLEARANCE
# (um) of an obstruction moves out of that band: a placement blockage over
# the obstruction grown by the clearance holds it off while the legalizer
# places it, and is removed afterwards.
set clearance [expr {round($::env(KEEPOUT_CLEARANCE) * $dbu)}]
set boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}
set boxes [dict keys $boxes]
if {[llength $boxes] == 0} {
    error "no obstruction in the database"
}
set violation_nets {}
set channel [open $::env(VIOLATIONS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {[$block findNet $name] eq "NULL"} {
                error "no net $name of $::env(VIOLATIONS) in the database"
            }
            dict set violation_nets $name 1
        }
    }
}
close $channel
proc near_box {inst boxes clearance} {
    set bbox [$inst getBBox]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$bbox xMax] > $x0 - $clearance && [$bbox xMin] < $x1 + $clearance
            && [$bbox yMax] > $y0 - $clearance && [$bbox yMin] < $y1 + $clearance} {
            return 1
        }
    }
    return 0
}
set moving {}
foreach name [dict keys $violation_nets] {
    dict set reroute_nets $name 1
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [near_box $inst $boxes $clearance]} {
            dict set moving [$inst getName] $inst
        }
    }
}
set blockages {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
        [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
puts "[dict size $violation_nets] nets of router violations routed again; [dict size $moving] of their cells within\
    $::env(KEEPOUT_CLEARANCE) um of an obstruction move out"

# LEGALIZATION
# Every cell that the touch-up left alone is locked, so that only the grown,
# new and moving cells are placed.
set states_after [cell_states $block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $name] && [dict exists $states_before $name]
        && [dict get $states_before $name] eq [dict get $states_after $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "[llength $locked] cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
dict for {name inst} $moving {
    if {[near_box $inst $boxes $clearance]} {
        error "$name is still within $::env(KEEPOUT_CLEARANCE) um of the keep-out after legalization"
    }
    lassign [lindex [dict get $states_before $name] 0] x y
    lassign [$inst getLocation] new_x new_y
    puts [format "moved %s from (%.3f, %.3f) to (%.3f, %.3f)" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}]]
}
check_placement -verbose -report_file_name $out_dir/check_placement.rpt

# WIRES TO ROUTE AGAIN
set states_after [cell_states $block]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq [dict get $states_after $name]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute_nets [$net getName] 1
        }
    }
}
set removed 0
foreach name [dict keys $reroute_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "touch-up: $changed cells grown, new or moved; [dict size $reroute_nets] nets to route again, $removed of them had wires"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

write_db $out_dir/repair_placed.odb
write_guides $out_dir/repair.guide
write_timing_reports $out_dir
file rename -force $out_dir/timing_summary.txt $out_dir/timing_summary_placed.txt
