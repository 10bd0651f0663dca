# BUFFERS BY PURPOSE
# Every buffer, inverter and delay cell (BUF, INV, CKINVDC, HB) gets one
# purpose. The clock tree and the scan-enable tree are found by tracing nets
# from their ports, and the rest by the names that Yosys and OpenROAD give
# new instances. Names that fit no rule are counted and listed under other.
proc write_buffer_report {path {clock_ports {clk cfg_clk}} {scan_enable_port scan_en}} {
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        error "buffer report: the database holds no cells"
    }
    set microns [$block getDbUnitsPerMicron]

    # CLOCK TREE
    # Clock gates pass the trace on to their gated clock, so the buffers of
    # every gated branch count, and so do the dummy loads (some of them
    # CKINVDC) and the latency delay buffers.
    set purpose {}
    foreach port $clock_ports {
        set net [buffer_report_port_net $block $port]
        foreach inst [buffer_report_trace $net {^(BUF|INV|CKINV|HB|ICG)}] {
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                dict set purpose [$inst getName] clock
            }
        }
    }

    # SCAN-ENABLE TREE
    set net [buffer_report_port_net $block $scan_enable_port]
    foreach inst [buffer_report_trace $net {^(BUF|INV|CKINV|HB)}] {
        if {![dict exists $purpose [$inst getName]]} {
            dict set purpose [$inst getName] scan_enable
        }
    }

    # NAMES
    # Yosys names its own cells _N_. OpenROAD's resizer prefixes new buffers
    # by the repair that made them, and timing-driven global placement keeps
    # the buffers of its own repair_design under place.
    set name_rules {
        {^_[0-9]+_$} synthesis
        {^hold[0-9]+$} hold
        {^(rebuffer|split)[0-9]+$} setup
        {^(load_slew|wire|max_cap|max_length|gain|place)[0-9]+$} electrical
        {^(input|output)[0-9]+$} port
    }
    set labels {
        synthesis   "synthesis"
        clock       "clock tree"
        scan_enable "scan-enable tree"
        port        "port buffers"
        electrical  "slew, capacitance and fanout repair"
        setup       "setup repair"
        hold        "hold repair"
        other       "other"
    }
    set counts {}
    set areas {}
    foreach {key label} $labels {
        dict set counts $key 0
        dict set areas $key 0.0
    }
    set others {}
    set total 0
    set clock_inverters 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            continue
        }
        incr total
        if {[string match CKINV* [$master getName]]} {
            incr clock_inverters
        }
        set name [$inst getName]
        if {[dict exists $purpose $name]} {
            set key [dict get $purpose $name]
        } else {
            # A cell named by the clock tree builder must have been reached
            # from a clock port. If it was not, the trace is incomplete and
            # the clock tree row would be short.
            if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
                error "buffer report: $name ([$master getName]) is named by the clock tree builder but no clock port reaches it"
            }
            set key other
            foreach {pattern rule_key} $name_rules {
                if {[regexp $pattern $name]} {
                    set key $rule_key
                    break
                }
            }
        }
        if {$key eq "other"} {
            lappend others "$name [$master getName]"
        }
        dict incr counts $key
        dict set areas $key [expr {[dict get $areas $key] + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    }
    if {$total == 0} {
        error "buffer report: no buffer, inverter or delay cell in the database"
    }

    # TABLE
    set sum 0
    set area_sum 0.0
    set report [open $path w]
    puts $report [format "%-36s %8s %10s" purpose cells "area um2"]
    foreach {key label} $labels {
        set count [dict get $counts $key]
        incr sum $count
        set area_sum [expr {$area_sum + [dict get $areas $key]}]
        puts $report [format "%-36s %8d %10.1f" $label $count [dict get $areas $key]]
    }
    puts $report [format "%-36s %8d %10.1f" total $sum $area_sum]
    puts $report [format "%-36s %8d" "of which BUF, INV and HB" [expr {$total - $clock_inverters}]]
    puts $report [format "%-36s %8d" "of which CKINVDC" $clock_inverters]
    foreach other $others {
        puts $report "other: $other"
    }
    close $report
    if {$sum != $total} {
        error "buffer report: rows add up to $sum cells, the database holds $total buffers, inverters and delay cells"
    }
    return $total
}

proc buffer_report_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "buffer report: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "buffer report: port $port drives no net"
    }
    return $net
}

# Instances whose master matches the pattern and that hang from the net
# through instances of the same kind, reached through their input pins.
proc buffer_report_trace {net pattern} {
    set found {}
    set seen [dict create [$net getName] 1]
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp $pattern [[$inst getMaster] getName]]} {
                continue
            }
            lappend found $inst
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend nets $next
                }
            }
        }
    }
    return $found
}
