# ENDPOINTS BELOW A MARGIN
# A dictionary from each endpoint below the margin to its worst slack in ps.
# An endpoint can end paths of several groups, so the worst is kept. With
# paths, each entry also holds the endpoint pin and the pins of its worst
# path, taken at once because the next search frees the path ends.
proc margin_endpoints {side scene margin {paths 0}} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
        set name [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} {
            continue
        }
        if {$paths} {
            dict set found $name [list $slack [$end pin] [[$end path] pins]]
        } else {
            dict set found $name [list $slack]
        }
    }
    return $found
}

proc scene_figures {scene} {
    set handle [sta::find_scene $scene]
    set figures {}
    foreach {check side} {setup max hold min} {
        dict set figures ${check}_wns [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]
        dict set figures ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]
        dict set figures ${check}_endpoints [dict size [margin_endpoints $side $scene 0]]
    }
    return $figures
}

# SLEW AND CAPACITANCE
# A dictionary from {kind pin} to slack for every pin over its limit at any
# corner. Every line of the report must be read, so that a change of its
# format stops the script instead of hiding violations.
proc electrical_violations {} {
    set report $::out_dir/electrical_check.rpt
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
    set found {}
    set kind ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
            continue
        }
        if {[string trim $line] eq "" || [regexp {^Pin\s+Limit\s} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {$kind ne "" && [regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
            dict set found [list $kind $pin] $slack
            continue
        }
        close $channel
        error "unread line in $report: $line"
    }
    close $channel
    return $found
}

# PARASITICS
# Drivers whose nets lack extracted parasitics, in full and in part. A swap
# keeps every wire, so neither count may rise.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "unread parasitic annotation report: $text"
    }
    return [list $missing $partial]
}

# LEAKAGE
# In uW, as {standard cells, SRAMs, total}. design_power gives internal,
# switching, leakage and total power of the design, then of its sequential,
# combinational, clock, macro and pad groups. The SRAMs' share is held
# against the sum of their own instances, so that a change in that order
# cannot pass unseen.
proc leakage {scene} {
    set handle [sta::find_scene $scene]
    set power [sta::design_power $handle]
    if {[llength $power] != 24} {
        error "design_power gave [llength $power] values, not 24"
    }
    set total [expr {1e6 * [lindex $power 2]}]
    set macros [expr {1e6 * [lindex $power 18]}]
    set blocks 0
    set sum 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr blocks
            set sum [expr {$sum + 1e6 * [lindex [sta::instance_power [sta::find_instance [$inst getName]] $handle] 2]}]
        }
    }
    if {$blocks == 0 || abs($sum - $macros) > 1e-6 * max(abs($sum), 1.0) || $total <= $macros} {
        error [format "leakage at %s: %d SRAMs sum to %.3f uW, the macro group gives %.3f of %.3f uW" \
            $scene $blocks $sum $macros $total]
    }
    return [list [expr {$total - $macros}] $macros $total]
}

# VT MIX
# Cells as sign-off and the Vt check count them: fill, taps, decaps and
# macros aside. A cell of no known flavour stops the script.
proc flavour_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            error "cell [$inst getName] ($name) has no known threshold flavour"
        }
        dict incr counts $flavour
    }
    return $counts
}

# FIGURES OF ONE STATE
# Taken in func with the test controls held at 0, as the final stage reports
# them, and left free afterwards.
proc write_figures {stage} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set lines {}
    foreach scene {slow typical fast} {
        set figures [scene_figures $scene]
        lappend lines [format "%s %s setup WNS %.1f ps TNS %.1f ps %d endpoints, hold WNS %.1f ps TNS %.1f ps %d endpoints" \
            $stage $scene [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_endpoints] \
            [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_endpoints]]
    }
    foreach scene {fast slow} {
        lassign [leakage $scene] cells macros total
        lappend lines [format "%s leakage %s standard cells %.2f uW, SRAMs %.2f uW, total %.2f uW" \
            $stage $scene $cells $macros $total]
    }
    set counts [flavour_counts]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    lappend lines [format "%s cells %d RVT %.1f%% LVT %.1f%% SLVT %.1f%%" $stage $cells \
        [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
        [expr {100.0 * [dict get $counts SL] / $cells}]]
    set electrical {slew 0 capacitance 0}
    foreach key [dict keys [electrical_violations]] {
        dict incr electrical [lindex $key 0]
    }
    lappend lines [format "%s pins over their limit: slew %d, capacitance %d" $stage \
        [dict get $electrical slew] [dict get $electrical capacitance]]
    lassign [unannotated_drivers] missing partial
    lappend lines [format "%s drivers without parasitics %d, with part of them %d" $stage $missing $partial]
    unset_case_analysis [get_ports {scan_en test_mode}]
    foreach line $lines {
        note $line
    }
    return $lines
}
