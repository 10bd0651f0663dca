# PORT REGISTERS
# Registers that a port of the link, AXI or ring groups reaches or is reached
# from, as a dictionary of instance names.
proc port_register_names {} {
    set names {}
    foreach port [get_ports {bn_* axi_* ring_*}] {
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -flat -endpoints_only]
        } else {
            set ends [get_fanin -to $port -flat -startpoints_only]
        }
        foreach pin $ends {
            set inst [get_cells -quiet -of_objects $pin]
            if {$inst ne ""} {
                dict set names [get_full_name $inst] 1
            }
        }
    }
    return $names
}

# TIMING REPORTS
# Every stage after the clock tree writes the same reports in func, with the
# test controls held at 0: setup at SS, hold at both corners, skew, and the
# clock arrival at the registers of the port paths.
proc write_timing_reports {out_dir} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $out_dir/timing_setup.rpt
    report_checks -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 \
        -format end > $out_dir/timing_endpoints.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $out_dir/timing_hold_ff.rpt
    report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $out_dir/timing_hold_ss.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
    report_clock_skew -setup -scenes slow -digits 1 > $out_dir/clock_skew.rpt
    report_clock_skew -hold -scenes fast -digits 1 >> $out_dir/clock_skew.rpt

    set summary [open $out_dir/timing_summary.txt w]
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
    puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
    puts $summary [format "hold_wns_ss_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
    puts $summary [format "hold_wns_ff_ps %.1f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
    puts $summary [format "hold_tns_ff_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]

    # PORT REGISTERS
    # Clock arrival at the registers of the port paths at each corner.
    set port_registers [port_register_names]
    foreach clock {clk cfg_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set arrivals {}
        dict for {pin corners} $pins {
            set inst [get_full_name [$pin instance]]
            if {[dict exists $port_registers $inst]} {
                dict for {corner time} $corners {
                    dict lappend arrivals $corner $time
                }
            }
        }
        dict for {corner times} $arrivals {
            set mean [dict get $means $corner]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $summary [format "port_registers_%s_%s %d insertion_mean_ps %.1f min_ps %.1f max_ps %.1f worst_from_mean_ps %.1f" \
                $clock $corner [llength $times] [sta::time_sta_ui $mean] [sta::time_sta_ui $low] [sta::time_sta_ui $high] \
                [sta::time_sta_ui [expr {max($high - $mean, $mean - $low)}]]]
        }
    }
    close $summary
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# CELLS AND VT MIX
proc write_cell_summary {out_dir} {
    set block [ord::get_db_block]
    set counts {R 0 L 0 SL 0}
    set cells 0
    set buffers 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[regexp {^(BUF|HB)} $name]} {
            incr buffers
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            dict incr counts $vt
        }
    }
    set summary [open $out_dir/cell_summary.txt w]
    puts $summary "cells $cells"
    puts $summary "buffers $buffers"
    puts $summary [format "cell_area_um2 %.1f" $area]
    foreach {vt count} $counts {
        puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
    }
    close $summary
}
