source $::env(FLOW_DIR)/corners.tcl

# ROUTE OF THE POST-ROUTE REPAIR
# A session of its own on a database that the repair session wrote, with its
# guides. REROUTE says which wires go first:
#   changed  none beyond those that repair removed (an incremental route)
#   all      every signal wire, so that the whole design is routed again on
#            the guides, as in the route stage
#   FILE     the nets named in a router's violation report
# The stage routes the changed nets and then the nets of any violation left a
# second time, in a session of its own.
set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
read_guides $::env(GUIDES)
set block [ord::get_db_block]
set reroute $::env(REROUTE)

proc remove_wire {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return 0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

# PINS WITHOUT ACCESS
# An incremental route can stop with DRT-1231 (a pin without an access point)
# on a net that repair did not touch, as in run 010. ACCESS_PINS names such
# pins, one a line, from earlier tries of this stage: the wires of every net
# on their cells are removed too, so that the router takes them afresh.
if {$reroute in {changed all} && [info exists ::env(ACCESS_PINS)] && [file exists $::env(ACCESS_PINS)]} {
    set channel [open $::env(ACCESS_PINS)]
    set removed 0
    set pins 0
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        incr pins
        set inst [$block findInst [string range $line 0 [expr {[string last / $line] - 1}]]]
        if {$inst eq "NULL"} {
            error "no cell for the pin $line of $::env(ACCESS_PINS)"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr removed [remove_wire $net]
            }
        }
    }
    close $channel
    puts "$pins pins without access from earlier tries; wires of $removed nets on their cells removed"
}

# CLEARANCE AT OBSTRUCTIONS
# A violation of the route stage against an obstruction (runs 010 to 015:
# M6 of clock net clknet_1_1_0_clk_regs at a via67 0.069 um from the
# keep-out's east edge) was kept by every later round of the router and by a
# reroute of its net (run 012). With OBSTRUCTION_CLEARANCE
# set (um), each such violation of the KEEP_NETS report gets an obstruction on
# its layer over its box grown by that clearance for this session alone, and
# its net loses its wires, so that the router has to leave that place. The
# obstructions are removed before the database is written. The first session
# alone does this; a violation left after it keeps its wires in the second.
set clearances {}
set cleared_nets {}
if {$reroute in {changed all} && [info exists ::env(OBSTRUCTION_CLEARANCE)] && $::env(OBSTRUCTION_CLEARANCE) ne ""
    && [info exists ::env(KEEP_NETS)] && $::env(KEEP_NETS) ne ""} {
    set grow [expr {round($::env(OBSTRUCTION_CLEARANCE) * [$block getDbUnitsPerMicron])}]
    set tech [$block getTech]
    set channel [open $::env(KEEP_NETS)]
    set sources ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                -> x0 y0 x1 y1 layer_name]} {
            continue
        }
        set nets [regexp -all -inline {net:\S+} $sources]
        if {[string first obstruction $sources] < 0 || [llength $nets] == 0} {
            continue
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "no layer $layer_name of a violation in $::env(KEEP_NETS)"
        }
        set units [$block getDbUnitsPerMicron]
        set box [list [expr {round($x0 * $units) - $grow}] [expr {round($y0 * $units) - $grow}] \
            [expr {round($x1 * $units) + $grow}] [expr {round($y1 * $units) + $grow}]]
        lappend clearances [odb::dbObstruction_create $block $layer {*}$box]
        puts "clearance obstruction on $layer_name at $box for [join $nets { }]"
        foreach item $nets {
            set name [string range $item 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name of $::env(KEEP_NETS) in the database"
            }
            remove_wire $net
            dict set cleared_nets $name 1
        }
    }
    close $channel
    puts "[llength $clearances] clearance obstructions; [dict size $cleared_nets] nets routed again beside them"
}

set route 1
if {$reroute eq "all"} {
    set removed 0
    foreach net [$block getNets] {
        incr removed [remove_wire $net]
    }
    puts "every signal wire removed: $removed nets"
} elseif {$reroute ne "changed"} {
    proc report_nets {path} {
        set names {}
        set channel [open $path]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*srcs:} $line]} {
                foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                    dict set names $name 1
                }
            }
        }
        close $channel
        return $names
    }
    set names [report_nets $reroute]
    # KEEP_NETS names a router's report whose nets keep their wires: with the
    # hold step alone, the route stage's own violation stays as routed.
    if {[info exists ::env(KEEP_NETS)] && $::env(KEEP_NETS) ne ""} {
        foreach name [dict keys [report_nets $::env(KEEP_NETS)]] {
            if {[dict exists $names $name] && ![dict exists $cleared_nets $name]} {
                dict unset names $name
                puts "net $name keeps its wires: its violation was in $::env(KEEP_NETS)"
            }
        }
    }
    set removed 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name of $reroute in the database"
        }
        incr removed [remove_wire $net]
    }
    puts "[dict size $names] nets in $reroute; wires of $removed removed"
    if {[dict size $names] == 0} {
        set route 0
        file copy -force $reroute $out_dir/$::env(DRC_REPORT)
        puts "no violation left on a net that this session may route: nothing to route"
    }
}

if {$route} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -output_drc $out_dir/$::env(DRC_REPORT) -verbose 1 -droute_end_iter 30
}

foreach obstruction $clearances {
    odb::dbObstruction_destroy $obstruction
}

if {$::env(FILL)} {
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    check_placement -verbose -report_file_name $out_dir/check_placement_fill.rpt
    global_connect
}
write_db $out_dir/$::env(OUTPUT)
