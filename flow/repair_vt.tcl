# THRESHOLD-ONLY POST-ROUTE REPAIR
# Setup, slew and hold on the routed database by threshold swaps alone. The
# three flavours of a cell share one layout (make eco-footprints), so a swap
# moves no cell, no pin shape and no wire: the route stage's extraction stays
# exact and nothing is routed again. Runs 010 to 012 showed why that matters:
# every repair that changed wires lost more slack in the route after it than
# it had won (runs/011, runs/012).
#
# Steps, each in rounds:
#   setup  every cell on the worst path of each endpoint below 0 ps at SS goes
#          one flavour faster (RVT to LVT, LVT to SLVT)
#   slew   the driver of each pin over its slew limit goes one flavour faster
#   hold   every cell on the worst path of each endpoint below 0 ps of hold,
#          at any corner, goes one flavour slower where its setup slack keeps
#          hold_setup_room ps
# After each round every check of every corner runs against the state before
# the round (eco/swap.tcl): no endpoint below its margin and no pin over a
# limit may get worse; the swaps around one that did are taken back and held.
# Registers, clock gates and clock buffers keep their flavour, so that the
# clock tree stays as built.
set out_dir $::env(STAGE_DIR)
set log [open $out_dir/repair_vt.txt w]
source eco/session.tcl
source eco/figures.tcl
source eco/swap.tcl

set setup_margin 5.0     ;# ps, as the repair stage and the ECO
set hold_margin 5.0      ;# ps
set tolerance 0.05       ;# ps that an endpoint already below its margin may move
set hold_setup_room 25.0 ;# ps of setup slack that a cell slowed for hold keeps
set slvt_limit 20.0      ;# % of cells; the limit is 25%
set repair_passes 6

set summary [write_figures before]
set annotation [unannotated_drivers]

proc footprints {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} base
        dict set found [$inst getName] [list $base [$inst getLocation] [$inst getOrient]]
    }
    return $found
}
set footprints_before [footprints]

# From here the test controls are left free, as in the ECO, so that the hold
# checks of func and shift are all seen at once.
set checks {}
foreach scene {slow typical fast} {
    lappend checks max $scene $setup_margin min $scene $hold_margin
}
proc take_baseline {} {
    set ::baseline {}
    foreach {side scene margin} $::checks {
        dict set ::baseline $side $scene [margin_endpoints $side $scene $margin]
    }
    set ::electrical_baseline [electrical_violations]
}

set candidates [threshold_candidates {R L SL}]
note "[dict size $candidates] cells off the clock network"
set faster {R L L SL SL SL}
set slower {SL L L R R R}
set held {}

proc slvt_share {} {
    set counts [flavour_counts]
    return [expr {100.0 * [dict get $counts SL] / [tcl::mathop::+ {*}[dict values $counts]]}]
}

# Instances on the worst path of each endpoint below limit on side at scene.
proc path_instances {side scene limit} {
    set found {}
    dict for {endpoint entry} [margin_endpoints $side $scene $limit 1] {
        foreach pin [lindex $entry 2] {
            set inst [$pin instance]
            if {$inst ne [sta::top_instance]} {
                dict set found [db_name $inst] 1
            }
        }
    }
    return [dict keys $found]
}

# One round: swap the picked cells one step in direction, then settle.
proc swap_round {label names direction} {
    set ::moved {}
    foreach name $names {
        if {![dict exists $::candidates $name] || [dict exists $::held $name]} {
            continue
        }
        set flavour [flavour_of $name]
        set to [dict get $direction $flavour]
        if {$to eq $flavour || ![has_twin [lindex [dict get $::candidates $name] 0] $to]} {
            continue
        }
        swap $name $to
        dict set ::moved $name $flavour
    }
    note "$label: [dict size $::moved] cells swapped"
    if {[dict size $::moved] > 0} {
        settle_round $label $::repair_passes
    }
    note "$label: [dict size $::moved] swaps kept"
    return [dict size $::moved]
}

proc stage_figures {label} {
    set handle [sta::find_scene slow]
    note [format "%s: setup at SS WNS %.1f ps TNS %.1f ps, hold at FF WNS %.1f ps, SLVT %.1f%%" $label \
        [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] [slvt_share]]
}

# SETUP
# A faster cell loads its driver, so an endpoint below the margin at SS may
# lose a little while the round gains on the rest: at SS the round is judged
# by WNS and TNS, and every other check stands as in the later steps.
set all_checks $checks
set setup_checks {}
foreach {side scene margin} $checks {
    if {$side ne "max" || $scene ne "slow"} {
        lappend setup_checks $side $scene $margin
    }
}
proc setup_totals {} {
    set handle [sta::find_scene slow]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]]]
}
for {set round 1} {$round <= 6} {incr round} {
    if {[slvt_share] >= $slvt_limit} {
        note "setup: SLVT at [format %.1f [slvt_share]]%, no further round"
        break
    }
    set names [path_instances max slow 0]
    if {[llength $names] == 0} {
        break
    }
    set ::checks $setup_checks
    take_baseline
    set before [setup_totals]
    if {[swap_round "setup round $round" $names $faster] == 0} {
        break
    }
    lassign $before wns tns
    lassign [setup_totals] wns_after tns_after
    if {$wns_after < $wns - $tolerance || $tns_after < $tns - 1.0} {
        note [format "setup round %d: WNS %.1f to %.1f ps, TNS %.1f to %.1f ps at SS, whole round taken back" \
            $round $wns $wns_after $tns $tns_after]
        take_back [dict keys $moved]
        break
    }
    stage_figures "after setup round $round"
}
set checks $all_checks

# SLEW
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    dict for {key slack} [electrical_violations] {
        set pin [sta::find_pin [lindex $key 1]]
        if {$pin eq "NULL"} {
            error "no pin [lindex $key 1] in the design"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [$driver instance]
            if {$inst ne "NULL" && $inst ne [sta::top_instance]} {
                dict set drivers [db_name $inst] 1
            }
        }
    }
    if {[dict size $drivers] == 0} {
        break
    }
    take_baseline
    if {[swap_round "slew round $round" [dict keys $drivers] $faster] == 0} {
        break
    }
    stage_figures "after slew round $round"
}

# HOLD
for {set round 1} {$round <= 4} {incr round} {
    set names {}
    foreach scene {slow typical fast} {
        foreach name [path_instances min $scene 0] {
            if {[dict exists $candidates $name] && [instance_slack $name] >= $hold_setup_room} {
                lappend names $name
            }
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
        break
    }
    take_baseline
    if {[swap_round "hold round $round" $names $slower] == 0} {
        break
    }
    stage_figures "after hold round $round"
}

# RESULT
# Nothing may have moved or changed its layout, and every driver keeps its
# parasitics.
set failed 0
set footprints_after [footprints]
if {[dict size $footprints_after] != [dict size $footprints_before]} {
    note "cells: [dict size $footprints_before] before, [dict size $footprints_after] after"
    set failed 1
}
dict for {name entry} $footprints_before {
    if {![dict exists $footprints_after $name] || [dict get $footprints_after $name] ne $entry} {
        note "cell $name moved or changed its layout"
        set failed 1
    }
}
if {[annotation_changed $annotation]} {
    set failed 1
}
set swaps [swap_record]
lappend summary {*}[write_figures after]
write_summary $out_dir/summary.txt
write_swap_list $out_dir/swaps.txt $swaps
close $log
if {$failed} {
    puts "REPAIR FAIL: a cell moved or changed its layout, or a driver lost its parasitics"
    exit 1
}
write_db $out_dir/repair_vt.odb
