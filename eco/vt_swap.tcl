set out_dir $::env(STAGE_DIR)
set log [open $out_dir/vt_swap.txt w]
source eco/session.tcl
source eco/figures.tcl

# MARGINS
# Setup and hold keep 5 ps at every corner, the margin to which the repair
# stage closes (doc/eco.rst, Margins).
set setup_margin 5.0     ;# ps
set hold_margin 5.0      ;# ps
set tolerance 0.05       ;# ps that an endpoint already below its margin may move
set thresholds [list 300 150 80 40 20 $setup_margin]
set repair_passes 6

set summary [write_figures before]
set annotation [unannotated_drivers]

# ENDPOINTS AND PINS BELOW THEIR LIMITS
# From here the test controls are left free, as in the repair stage, so that
# the hold checks of func and shift are all seen at once. Endpoints already
# below a margin, and pins already over a slew or capacitance limit, are
# recorded with their slack: a round may leave them as they are but never
# make them worse.
set checks {}
foreach scene {slow typical fast} {
    lappend checks max $scene $setup_margin min $scene $hold_margin
}
set baseline {}
foreach {side scene margin} $checks {
    dict set baseline $side $scene [margin_endpoints $side $scene $margin]
    note "baseline $side $scene: [dict size [dict get $baseline $side $scene]] endpoints below $margin ps"
}
set electrical_baseline [electrical_violations]
note "baseline: [dict size $electrical_baseline] slew and capacitance violations"

# CANDIDATES
# Every LVT and SLVT cell with no pin on the clock network. Registers, clock
# gates and clock buffers keep their flavour, so that the tree's loads,
# insertion delay and skew stay as built. Each must have an RVT twin in the
# timing views.
set candidates {}
set twins {}
set scanned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[incr scanned] % 25000 == 0} {
        note "  $scanned instances scanned, [dict size $candidates] candidates"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavour] || [regexp {^(FILLER|TAPCELL|DECAP)} $base]} {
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
    if {$clocked} {
        continue
    }
    if {![dict exists $twins $base]} {
        if {[llength [get_lib_cells -quiet ${base}_ASAP7_75t_R]] == 0} {
            error "$name ($master) has no RVT twin in the timing views"
        }
        dict set twins $base 1
    }
    dict set candidates $name [list $base $flavour]
}
note "[dict size $candidates] LVT and SLVT cells off the clock network"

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

# ROUNDS
# Each round moves every candidate whose slack at the worst corner clears the
# round's threshold one flavour up (SLVT to LVT, LVT to RVT). Every check of
# every corner then runs, and the round's swaps around each endpoint or pin
# that broke its rule are taken back until none breaks. Where none of those
# moved, the swaps in the fan-in cones of the broken pins go back, and in the
# last pass the whole round. A cell taken back keeps its flavour from then
# on. Slacks are all read before the first swap, since every swap
# invalidates the timing.
set next {SL L L R}
set held {}
set round 0
foreach threshold $thresholds {
    incr round
    set picked {}
    set read 0
    dict for {name cell} $candidates {
        if {[incr read] % 25000 == 0} {
            note "  round $round: $read candidates read, [llength $picked] picked"
        }
        if {![dict exists $held $name] && [flavour_of $name] ne "R" && [instance_slack $name] >= $threshold} {
            lappend picked $name
        }
    }
    set moved {}
    foreach name $picked {
        set flavour [flavour_of $name]
        swap $name [dict get $next $flavour]
        dict set moved $name $flavour
    }
    note "round $round, threshold $threshold ps: [dict size $moved] cells swapped"
    if {[dict size $moved] == 0} {
        continue
    }

    for {set pass 1} {$pass <= $repair_passes} {incr pass} {
        lassign [broken_checks] broken offenders
        if {[llength $broken] == 0} {
            break
        }
        if {$pass < $repair_passes} {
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
            set undone [take_back [dict keys $moved]]
            set reach "of the whole round"
        }
        note "round $round, pass $pass: [llength $broken] endpoints and pins over their rule, $undone swaps $reach taken back"
        if {$undone == 0} {
            break
        }
    }
}

# RESULT
lassign [broken_checks 0] broken offenders
set failed [expr {[llength $broken] > 0}]
if {[unannotated_drivers] ne $annotation} {
    note "drivers without parasitics, in full and in part: $annotation before, [unannotated_drivers] after"
    set failed 1
}
set swaps {}
dict for {name cell} $candidates {
    set flavour [flavour_of $name]
    if {$flavour ne [lindex $cell 1]} {
        dict lappend swaps "[lindex $cell 1] to $flavour" $name
    }
}
foreach step [lsort [dict keys $swaps]] {
    set line "swapped $step: [llength [dict get $swaps $step]]"
    note $line
    lappend summary $line
}
set line "held at their flavour after a take-back: [dict size $held]"
note $line
lappend summary $line
lappend summary {*}[write_figures after]
if {$failed} {
    set line "ECO FAIL [llength $broken] endpoints or pins below their margin or limit or worse than before"
} else {
    set line "ECO PASS"
}
note $line
lappend summary $line
set summary_file [open $out_dir/summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/${top}_pg.v
set swap_list [open $out_dir/swaps.txt w]
dict for {step names} $swaps {
    foreach name $names {
        puts $swap_list "$step $name"
    }
}
close $swap_list

# EXTRACTION
# Extracted afresh so that the hand-off SPEF is the ECO database's own. It
# equals the final stage's, since no wire or pin shape moved.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$top.spef
note "database, DEF, netlists and SPEF written"
close $log

if {$failed} {
    exit 1
}
