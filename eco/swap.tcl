# Procedures of the threshold swaps by slack, shared by the leakage ECO
# (eco/vt_swap.tcl) and the threshold-only post-route repair
# (flow/repair_vt.tcl). They read the caller's globals: candidates (name to
# {base flavour}), moved (name to its flavour before the current round), held,
# checks, baseline, electrical_baseline, tolerance and summary (the lines of
# the summary file).

# Cells whose flavour is one of flavours and that have no pin on the clock
# network: registers, clock gates and clock buffers keep their flavour, so
# that the tree's loads, insertion delay and skew stay as built. A dictionary
# from the database name to {base flavour}.
proc threshold_candidates {flavours} {
    set found {}
    set scanned 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[incr scanned] % 25000 == 0} {
            note "  $scanned instances scanned, [dict size $found] candidates"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour] || $flavour ni $flavours
            || [regexp {^(FILLER|TAPCELL|DECAP)} $base]} {
            continue
        }
        set name [$inst getName]
        set clocked 0
        set pins [[sta::find_instance $name] pin_iterator]
        while {[$pins has_next]} {
            if {[sta::is_clock [$pins next]]} {
                set clocked 1
            }
        }
        $pins finish
        if {!$clocked} {
            dict set found $name [list $base $flavour]
        }
    }
    return $found
}

# Whether the timing views hold the base cell in the flavour.
proc has_twin {base flavour} {
    if {![dict exists $::twin_cache $base $flavour]} {
        dict set ::twin_cache $base $flavour [expr {[llength [get_lib_cells -quiet ${base}_ASAP7_75t_$flavour]] > 0}]
    }
    return [dict get $::twin_cache $base $flavour]
}
set twin_cache {}

# Worst setup slack in ps over the instance's pins and every corner; INF for
# a cell on no constrained path.
proc instance_slack {name} {
    set worst INF
    set pins [[sta::find_instance $name] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set slack [sta::pin_property $pin slack_max]
        if {![string is double -strict $slack]} {
            error "slack of [get_full_name $pin] reads $slack"
        }
        if {$slack < $worst} {
            set worst $slack
        }
    }
    $pins finish
    return $worst
}

proc flavour_of {name} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [[[[ord::get_db_block] findInst $name] getMaster] getName] -> flavour]} {
        error "$name has lost its threshold flavour"
    }
    return $flavour
}

proc swap {name flavour} {
    set cell [lindex [dict get $::candidates $name] 0]_ASAP7_75t_$flavour
    if {![replace_cell $name $cell]} {
        error "replace_cell refused $cell for $name"
    }
}

# Instances go by their database names, which escape the brackets that the
# timer's names leave bare.
proc db_name {inst} {
    return [[sta::sta_to_db_inst $inst] getName]
}

# Instances of every pin connected to a pin, and when a driver is among them,
# the drivers of its own inputs, whose slew it passes on.
proc neighbours {pin} {
    set instances {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        set inst [$other instance]
        if {$inst eq "NULL" || $inst eq [sta::top_instance]} {
            continue
        }
        dict set instances [db_name $inst] 1
        if {![$other is_driver]} {
            continue
        }
        set inputs [$inst pin_iterator]
        while {[$inputs has_next]} {
            set input [$inputs next]
            if {![$input is_load] || [$input is_pwr_gnd]} {
                continue
            }
            set fanin [$input connected_pin_iterator]
            while {[$fanin has_next]} {
                set source [$fanin next]
                if {[$source is_driver] && [$source instance] ne [sta::top_instance]} {
                    dict set instances [db_name [$source instance]] 1
                }
            }
            $fanin finish
        }
        $inputs finish
    }
    $connected finish
    return [dict keys $instances]
}

# Each endpoint that breaks its rule, and with offenders the neighbours of
# every pin of every instance on its worst path. A swap breaks paths that it
# is not on: an RVT load has a smaller input pin, so its driver speeds up and
# hold slack falls on the driver's other paths, and a gate passes on the
# slowest slew of all its inputs, side inputs too, which moves the hold time
# at the endpoint.
proc offending_instances {side scene margin offenders} {
    set known [dict get $::baseline $side $scene]
    set instances {}
    set ends {}
    dict for {endpoint entry} [margin_endpoints $side $scene $margin $offenders] {
        set slack [lindex $entry 0]
        if {[dict exists $known $endpoint] && $slack >= [lindex [dict get $known $endpoint] 0] - $::tolerance} {
            continue
        }
        lappend ends $endpoint
        if {!$offenders} {
            continue
        }
        foreach pin [lindex $entry 2] {
            set inst [$pin instance]
            if {$inst eq [sta::top_instance]} {
                set others [list $pin]
            } else {
                set others {}
                set pins [$inst pin_iterator]
                while {[$pins has_next]} {
                    set other [$pins next]
                    if {![$other is_pwr_gnd]} {
                        lappend others $other
                    }
                }
                $pins finish
            }
            foreach other $others {
                foreach name [neighbours $other] {
                    dict set instances $name 1
                }
            }
        }
    }
    return [list $ends [dict keys $instances]]
}

proc electrical_offenders {offenders} {
    set instances {}
    set pins {}
    dict for {key slack} [electrical_violations] {
        if {[dict exists $::electrical_baseline $key] && $slack >= [dict get $::electrical_baseline $key] - $::tolerance} {
            continue
        }
        lappend pins [lindex $key 1]
        if {!$offenders} {
            continue
        }
        set pin [sta::find_pin [lindex $key 1]]
        if {$pin eq "NULL"} {
            error "no pin [lindex $key 1] in the design"
        }
        foreach name [neighbours $pin] {
            dict set instances $name 1
        }
    }
    return [list $pins [dict keys $instances]]
}

# Names of the endpoints and pins that break their rule, and with offenders
# the instances around them.
proc broken_checks {{offenders 1}} {
    set broken {}
    set found {}
    foreach {side scene margin} $::checks {
        lassign [offending_instances $side $scene $margin $offenders] ends instances
        if {[llength $ends] > 0} {
            note "  [llength $ends] endpoints below the $side margin at $scene or worse than before"
        }
        lappend broken {*}$ends
        lappend found {*}$instances
    }
    lassign [electrical_offenders $offenders] pins instances
    if {[llength $pins] > 0} {
        note "  [llength $pins] pins over a slew or capacitance limit or worse than before"
    }
    lappend broken {*}$pins
    lappend found {*}$instances
    return [list [lsort -unique $broken] [lsort -unique $found]]
}

proc take_back {names} {
    set undone 0
    foreach name $names {
        if {[dict exists $::moved $name]} {
            swap $name [dict get $::moved $name]
            dict unset ::moved $name
            dict set ::held $name 1
            incr undone
        }
    }
    return $undone
}

# Every check of every corner runs after a round's swaps, and the round's
# swaps around each endpoint or pin that broke its rule are taken back until
# none breaks. Where none of those moved, the swaps in the fan-in cones of
# the broken pins go back, and in the last pass the whole round. A cell taken
# back keeps its flavour from then on.
proc settle_round {round passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        lassign [broken_checks] broken offenders
        if {[llength $broken] == 0} {
            break
        }
        if {$pass < $passes} {
            set undone [take_back $offenders]
            set reach "around them"
            if {$undone == 0} {
                set pins {}
                foreach name $broken {
                    set pin [sta::find_pin $name]
                    if {$pin eq "NULL"} {
                        error "no pin $name in the design"
                    }
                    lappend pins $pin
                }
                set cone {}
                foreach inst [get_fanin -to $pins -flat -only_cells] {
                    if {$inst ne [sta::top_instance]} {
                        lappend cone [db_name $inst]
                    }
                }
                set undone [take_back $cone]
                set reach "in their fan-in cones"
            }
        } else {
            set undone 0
        }
        if {$undone == 0} {
            set undone [take_back [dict keys $::moved]]
            set reach "of the whole round"
        }
        note "round $round, pass $pass: [llength $broken] endpoints and pins over their rule, $undone swaps $reach taken back"
        if {$undone == 0} {
            break
        }
    }
}

# RESULT
# True when the drivers without parasitics, in full and in part, are no longer
# those counted before the swaps (annotation, from unannotated_drivers).
proc annotation_changed {annotation} {
    set now [unannotated_drivers]
    if {$now ne $annotation} {
        note "drivers without parasitics, in full and in part: $annotation before, $now after"
        return 1
    }
    return 0
}

# The swaps of the run, a dictionary from "<flavour before> to <flavour after>"
# to the names, from the candidates' flavours before the first round. Each
# count and the held cells go to the log and to the global summary.
proc swap_record {} {
    set swaps {}
    dict for {name cell} $::candidates {
        set flavour [flavour_of $name]
        if {$flavour ne [lindex $cell 1]} {
            dict lappend swaps "[lindex $cell 1] to $flavour" $name
        }
    }
    foreach step [lsort [dict keys $swaps]] {
        set line "swapped $step: [llength [dict get $swaps $step]]"
        note $line
        lappend ::summary $line
    }
    set line "held at their flavour after a take-back: [dict size $::held]"
    note $line
    lappend ::summary $line
    return $swaps
}

# One line per swapped cell: the step and the cell's name.
proc write_swap_list {path swaps} {
    set file [open $path w]
    dict for {step names} $swaps {
        foreach name $names {
            puts $file "$step $name"
        }
    }
    close $file
}

proc write_summary {path} {
    set file [open $path w]
    puts $file [join $::summary \n]
    close $file
}
