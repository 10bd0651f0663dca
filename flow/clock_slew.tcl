# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps of slew at TT. The leaves of the
# tree are sized for 16 flops within 20 um, but two kinds of net break that
# once routed: a leaf that also takes SRAM clock pins (the output FIFO
# macros' pins load clkbuf_leaf_424_clk_regs with 50 fF), and a branch net
# on which the tree builder left a register far from the branch buffer
# (axi_bready, 91 um from clkbuf_5_23_0_clk_regs), together 90.2 ps at TT
# on 10 pins in run 017. Resizing or moving them after routing routes clock
# nets again and breaks the routed tree's balance (runs 012 and 017), so
# they are mended here, before the timing repair and the route.
# The flow loads SS and FF alone. At SS a buffer's output slew is about 1.5
# times that at TT (BUFx8, LVT), and the wire's share does not change with
# the corner, so the limit is set at SS on the placement estimate: on run
# 017's tree the registers that failed at TT read 122.7 ps (leaf 424) and
# 172.9 ps (axi_bready) there, and the slowest that passed 76.8 ps, so
# repair_clock_pin_slew takes a limit below that one (70 ps in
# flow/cts_repair.tcl). It makes the net's driving buffer larger, in its
# threshold flavour, and a pin still over the limit further than the reach
# from a branch buffer moves to the nearest leaf net of the same tree,
# whose buffer then grows in turn if it needs to.

# Clock pins of registers, clock gates and lockup latches by the name of
# their net: a dict of net name to the timer's pins. The SRAMs' clock pins
# load the nets but are held to their own Liberty limit, not to this one.
proc clock_slew_sinks {} {
    set sinks {}
    foreach pin [get_pins -quiet */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        dict lappend sinks [[$iterm getNet] getName] $pin
    }
    return $sinks
}

proc clock_slew_worst {sinks name} {
    set worst 0
    if {[dict exists $sinks $name]} {
        foreach pin [dict get $sinks $name] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Nets whose worst clock sink is at or over the limit, worst first, each
# {name slew}, and the count of such pins.
proc clock_slew_over {sinks limit} {
    set over {}
    set pins 0
    set worst 0
    dict for {name net_pins} $sinks {
        set net_worst 0
        foreach pin $net_pins {
            set slew [get_property $pin slew_max]
            set net_worst [expr {max($net_worst, $slew)}]
            if {$slew >= $limit} {
                incr pins
            }
        }
        set worst [expr {max($worst, $net_worst)}]
        if {$net_worst >= $limit} {
            lappend over [list $name $net_worst]
        }
    }
    return [list [lsort -real -decreasing -index 1 $over] $pins $worst]
}

proc clock_slew_report {sinks limit title} {
    lassign [clock_slew_over $sinks $limit] over pins worst
    puts [format "clock pin slew %s: worst %.1f ps at SS, %d pins on %d nets at or over %.1f ps" \
        $title $worst $pins [llength $over] $limit]
    return $over
}

# Larger buffers of the same threshold flavour, smallest first.
proc clock_slew_larger {master_name} {
    if {![regexp {^BUFx(\d+)(f?)_ASAP7_75t_(\w+)$} $master_name -> size f vt]} {
        return {}
    }
    set larger {}
    foreach {next_size next_f} {6 f 8 {} 10 {} 12 f 16 f 24 {}} {
        if {$next_size > $size} {
            set name BUFx${next_size}${next_f}_ASAP7_75t_$vt
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                lappend larger $name
            }
        }
    }
    return $larger
}

# The driving cell of a net, from one of its sinks.
proc clock_slew_driver {sinks name} {
    set pin [lindex [dict get $sinks $name] 0]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

proc clock_slew_grow {sinks name limit} {
    set cell [clock_slew_driver $sinks $name]
    if {$cell eq ""} {
        return 0
    }
    set grown 0
    foreach master [clock_slew_larger [get_property $cell ref_name]] {
        if {[clock_slew_worst $sinks $name] < $limit} {
            break
        }
        replace_cell $cell $master
        incr grown
    }
    if {$grown} {
        puts [format "  %s grown to %s: %.1f ps on %s" [get_full_name $cell] [get_property $cell ref_name] \
            [clock_slew_worst $sinks $name] $name]
    }
    return $grown
}

proc repair_clock_pin_slew {limit reach_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set sinks [clock_slew_sinks]
    set over [clock_slew_report $sinks [expr {$limit * 0.8}] "before, at 80% of the limit"]
    foreach entry [lrange $over 0 39] {
        lassign $entry name slew
        set cell [clock_slew_driver $sinks $name]
        puts [format "  %.1f ps %s, driven by %s (%s), %d sinks" $slew $name [get_full_name $cell] \
            [get_property $cell ref_name] [llength [dict get $sinks $name]]]
    }
    # Leaf buffers of each tree, by the name that the tree builder gives.
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
            dict lappend leaves $root $inst
        }
    }
    set grown 0
    set moved 0
    foreach entry [lindex [clock_slew_over $sinks $limit] 0] {
        set name [lindex $entry 0]
        incr grown [clock_slew_grow $sinks $name $limit]
        if {[clock_slew_worst $sinks $name] < $limit} {
            continue
        }
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^clkbuf_\d+_\d+_\d+_(.+)$} [[$driver getInst] getName] -> root]
            || ![dict exists $leaves $root]} {
            puts "  $name stays over the limit"
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set kept {}
        foreach pin [dict get $sinks $name] {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach || [get_property $pin slew_max] < $limit} {
                lappend kept $pin
                continue
            }
            set best ""
            set best_distance inf
            foreach leaf [dict get $leaves $root] {
                lassign [$leaf getLocation] leaf_x leaf_y
                set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            set leaf_net [[$best findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $leaf_net
            dict lappend sinks [$leaf_net getName] $pin
            incr moved
            # The timer has to see the new connection before the wires of
            # the two nets are estimated again.
            get_property $pin slew_max
            estimate_parasitics -placement
            puts [format "  %s moved from %s to %s, %.1f um from its buffer: %.1f ps" [get_full_name $pin] \
                $name [$leaf_net getName] [expr {$best_distance / double($dbu)}] [get_property $pin slew_max]]
            incr grown [clock_slew_grow $sinks [$leaf_net getName] $limit]
        }
        dict set sinks $name $kept
        if {[clock_slew_worst $sinks $name] >= $limit} {
            puts "  $name stays over the limit"
        }
    }
    puts "clock pin slew: $grown buffer resizes, $moved pins moved to a leaf"
    clock_slew_report $sinks $limit after
}
