source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]
set block [ord::get_db_block]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# EXTRACTED PARASITICS
# Repair works on the route stage's extraction of the routed wires, which is
# the one that sign-off makes (run 011: the same resistance and capacitance
# on every net compared). Nets that repair creates or changes are sized on
# wire-load models (EST-0027) until routed again. A placement estimate made
# before the SPEF is read stops repair_design with EST-0104.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
write_timing_reports $out_dir
file rename -force $out_dir/timing_summary.txt $out_dir/timing_summary_before.txt

# A cell's place in the rows: its master without the threshold flavour, whose
# three flavours share one layout (make eco-footprints), so that a swap of
# flavour alone leaves the cell and its wires where they are.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} name
    return $name
}

# Each net's pins, with their cells' places and footprints, before repair, so
# that the wires of every net whose pins repair moves or changes are removed
# and routed again, and those of every other net stay as routed.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[$inst getOrient]@[footprint [[$inst getMaster] getName]]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}
set pins_before [net_pins $block]
set footprints_before {}
foreach inst [$block getInsts] {
    dict set footprints_before [$inst getName] [footprint [[$inst getMaster] getName]]
}

remove_fillers
# GLOBAL ROUTE OF THE REPAIRED NETS
# REPAIR_GLOBAL_ROUTE=incremental (the default, run 015) routes the nets that
# repair changed on the global router's incremental mode. With the 1,673 nets
# of the slew step that mode took about 85 minutes (run 016);
# REPAIR_GLOBAL_ROUTE=full instead runs the global router on the route
# stage's layers and capacity adjustments after repair, which routes only
# the nets without wires (5 minutes in run 016), and the detailed router
# takes their guides.
set global_mode [expr {[info exists ::env(REPAIR_GLOBAL_ROUTE)] ? $::env(REPAIR_GLOBAL_ROUTE) : "incremental"}]
if {$global_mode ni {incremental full}} {
    error "REPAIR_GLOBAL_ROUTE is $global_mode, not incremental or full"
}
if {$global_mode eq "incremental"} {
    global_route -start_incremental
} else {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.7
    set_global_routing_layer_adjustment M3 0.5
    set_global_routing_layer_adjustment M4-M7 0.15
}

# CLOCK TREE: PORT REGISTERS AND CLOCK SLEW
# Run 011 left the AXI write-address registers up to 73.6 ps after the mean
# arrival at SS, against 58.8 ps for port registers; the limit is applied
# here at SS and FF with 8 ps to spare. Their leaf buffer,
# clkbuf_leaf_429_clk_regs (BUFx8), drives 18 sinks and the clock pin of an
# output FIFO macro 50 um away, 41.9 fF with 76.7 ps of delay. Sign-off also
# read 91.7 ps of clock slew at TT (limit 60) at the far sinks of
# clkbuf_5_23_0_clk_regs, which drives 14 sinks over 127 um. The drivers of
# such sinks get the next larger clock buffer, in SLVT, and no new net: the
# tree's topology, and so its balance elsewhere, stays as built.
set port_late_limit [expr {58.8 - 8.0}]
set clock_slew_limit 62.0
set clock_buffer_steps {4 5 6f 8 10 12 12f 16f 24}

proc larger_clock_buffer {master steps} {
    if {![regexp {^BUFx(\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        return ""
    }
    set index [lsearch -exact $steps $size]
    if {$index < 0 || $index == [llength $steps] - 1} {
        return ""
    }
    return BUFx[lindex $steps [expr {$index + 1}]]_ASAP7_75t_SL
}

proc driver_instance {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return [get_cells -of_objects $driver]
    }
    return ""
}

# A late register's leaf buffer grows one size at a time up to BUFx16f; past
# that, the nearest buffer above it that is not yet SLVT is swapped to SLVT
# at its size, which adds no load to the branch above. Run 011 showed why:
# leaves grown past BUFx16f, and their parent, loaded the branch so much that
# the latest register came later again. Each round is measured, and the
# rounds after the best one are taken back.
proc faster_threshold {master} {
    if {![regexp {^(BUFx\d+f?_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        return ""
    }
    return ${stem}SL
}

# Run 012 showed the limit of this step: its estimate put the latest port
# register 53.6 ps after the mean, but once the resized buffers' nets were
# routed again the final layout read 88.1 ps at SS and 96.5 ps at FF, with
# hold at FF at -60.3 ps. The step is therefore off unless REPAIR_CLOCK is 1:
# a single round (no change) measures the tree and changes nothing.
set clock_round_limit [expr {[info exists ::env(REPAIR_CLOCK)] && $::env(REPAIR_CLOCK) eq "1" ? 8 : 1}]
puts "clock step: up to $clock_round_limit rounds (REPAIR_CLOCK=[expr {[info exists ::env(REPAIR_CLOCK)] ? $::env(REPAIR_CLOCK) : {unset}}])"
set port_registers [port_register_names]
set clock_rounds {}
set best_latest 1e9
set best_round 0
for {set round 1} {$round <= $clock_round_limit} {incr round} {
    lassign [::clock_arrival::measure clk] name pins means
    set mean [sta::time_sta_ui [dict get $means slow]]
    set mean_fast [sta::time_sta_ui [dict get $means fast]]
    set drivers {}
    set late 0
    set slow_sinks 0
    set latest -1e9
    dict for {pin corners} $pins {
        set inst [get_full_name [$pin instance]]
        set port_register [dict exists $port_registers $inst]
        set over_arrival 0
        if {$port_register} {
            set from_mean [expr {max([sta::time_sta_ui [dict get $corners slow]] - $mean,
                [sta::time_sta_ui [dict get $corners fast]] - $mean_fast)}]
            set latest [expr {max($latest, $from_mean)}]
            set over_arrival [expr {$from_mean > $port_late_limit}]
        }
        set over_slew [expr {[get_property $pin slew_max] > $clock_slew_limit}]
        if {!$over_arrival && !$over_slew} {
            continue
        }
        incr late $over_arrival
        incr slow_sinks $over_slew
        set driver [driver_instance $pin]
        if {$driver eq ""} {
            continue
        }
        set master [get_property $driver ref_name]
        set change [larger_clock_buffer $master $clock_buffer_steps]
        if {$over_arrival && [regexp {^BUFx(16f|24)_} $master]} {
            set change ""
            set above $driver
            for {set level 0} {$level < 6 && $change eq ""} {incr level} {
                set above [driver_instance [get_pins -of_objects $above -filter "direction==input"]]
                if {$above eq ""} {
                    break
                }
                set change [faster_threshold [get_property $above ref_name]]
                set driver $above
            }
        }
        if {$change ne ""} {
            dict set drivers [get_full_name $driver] $change
        }
    }
    puts "clock round $round: mean [format %.1f $mean] ps at SS and [format %.1f $mean_fast] ps at FF, $late port registers over\
        [format %.1f $port_late_limit] ps late (latest [format %.1f $latest] ps), $slow_sinks sinks over\
        $clock_slew_limit ps of slew"
    if {$latest < $best_latest} {
        set best_latest $latest
        set best_round $round
    }
    if {[dict size $drivers] == 0 || $round == $clock_round_limit} {
        break
    }
    set changes {}
    dict for {name change} $drivers {
        set master [[[$block findInst $name] getMaster] getName]
        replace_cell $name $change
        lappend changes $name $master $change
    }
    dict set clock_rounds $round $changes
    puts "clock round $round: [expr {[llength $changes] / 3}] drivers changed"
}
dict for {round changes} $clock_rounds {
    if {$round >= $best_round} {
        foreach {name master change} $changes {
            replace_cell $name $master
        }
        puts "clock round $round taken back"
    } else {
        foreach {name master change} $changes {
            puts "clock buffer $name: $master > $change"
        }
    }
}
puts "clock: the state measured in round $best_round is kept (latest port register [format %.1f $best_latest] ps after the mean)"

# THRESHOLD OF THE LATE PORT REGISTERS' CLOCK PATHS
# With REPAIR_CLOCK=vt the buffers on the clock paths of the port registers
# more than 45 ps from the mean at SS or FF go to SLVT at their own size,
# which keeps every cell where it is and every wire as routed. Buffers that
# feed at most 1,000 registers are swapped: on run 016's database a limit of
# 300 left the AXI writer's registers 58.8 ps from the mean at SS, exactly
# at the limit, and 1,000 took them to 49.2 ps for setup that the setup
# step then repairs (runs/017). A larger buffer or a new leaf for a clock
# pin changes the footprint, so its nets are routed again, and in run 017
# that took the port registers to 89.2 ps from the mean and hold at FF to
# -54.0 ps (as in run 012): the step therefore changes thresholds alone.
proc clock_path_sinks {inst} {
    upvar #0 clock_path_sink_counts counts
    set name [$inst getName]
    if {[info exists counts($name)]} {
        return $counts($name)
    }
    set count 0
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
                incr count [clock_path_sinks $load]
            } else {
                incr count
            }
        }
    }
    set counts($name) $count
    return $count
}

proc clock_driver {inst term} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
    return ""
}

if {[info exists ::env(REPAIR_CLOCK)] && $::env(REPAIR_CLOCK) eq "vt"} {
    set clock_vt_late 45.0
    set clock_vt_sinks 1000
    lassign [::clock_arrival::measure clk] name pins means
    set late_registers {}
    dict for {pin corners} $pins {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
            continue
        }
        foreach corner {slow fast} {
            set from_mean [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
            if {$from_mean > $clock_vt_late} {
                dict set late_registers [sta::sta_to_db_inst [$pin instance]] 1
            }
        }
    }
    set swapped {}
    foreach inst [dict keys $late_registers] {
        set buffer [clock_driver $inst [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CK"}]]
        while {$buffer ne ""} {
            set master [[$buffer getMaster] getName]
            if {![regexp {^(BUF|ICG)} $master]} {
                break
            }
            set faster [faster_threshold $master]
            if {$faster ne "" && [clock_path_sinks $buffer] <= $clock_vt_sinks} {
                replace_cell [$buffer getName] $faster
                dict set swapped [$buffer getName] "$master > $faster"
            }
            set buffer [clock_driver $buffer [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        }
    }
    dict for {name change} $swapped {
        puts "clock buffer $name: $change"
    }
    lassign [::clock_arrival::measure clk] name pins means
    set latest -1e9
    dict for {pin corners} $pins {
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            foreach corner {slow fast} {
                set latest [expr {max($latest, abs([dict get $corners $corner] - [dict get $means $corner]))}]
            }
        }
    }
    puts "clock threshold step: [dict size $late_registers] port registers over $clock_vt_late ps, [dict size $swapped] buffers to SLVT,\
        port registers now within [format %.1f [sta::time_sta_ui $latest]] ps of the mean at SS and FF"
}

# DATA SLEW, CAPACITANCE, SETUP AND HOLD
# Slew and capacitance first, on the extracted wires. Setup repair then swaps
# thresholds and sizes cells, and adds no net: in run 011, repair moves that
# added nets, sized on wire-load models and routed with the whole design,
# took setup at SS from -46.2 ps to -150.8 ps. Hold repair adds delay
# buffers, with the hold buffers freed for it alone; on wire-load models and
# with them free in repair_design, run 011 got 178 HB1xp67 long-wire buffers.
# REPAIR_STEPS names the steps that run: all three on the route stage's
# database (POST_ROUTE_REPAIR=1), hold alone on the threshold-only repair's
# (POST_ROUTE_REPAIR=hold), whose setup and slew swaps it keeps.
# With POST_ROUTE_REPAIR=slew (slew setup hold) the slew step replaces the
# design step on the threshold-only repair's database.
set steps [expr {[info exists ::env(REPAIR_STEPS)] ? $::env(REPAIR_STEPS) : {design setup hold violations}}]
foreach step $steps {
    if {$step ni {design slew size setup hold violations}} {
        error "unknown repair step $step in REPAIR_STEPS"
    }
}
puts "repair steps: $steps"
if {"design" in $steps} {
    repair_design -slew_margin 5 -cap_margin 5
}
# SLEW ON A CALIBRATED ESTIMATE
# repair_design finds the nets over the limit on the extracted wires, but
# buffers and sizes them on its own Steiner estimate, which the nets over the
# limit in run 015 outgrow: routed around the macros and the keep-out, they
# are a median 2.05 times their half-perimeter long. For this step the
# estimate's resistance and capacitance per um are both raised by
# SLEW_DETOUR (2.0), so that a net of the estimate's length carries the
# delay of one routed twice as long, and buffers stand at the spacing that
# the routed nets need. On run 015's final database and extraction, this
# left 16 pins over the limit in the repair session's own view (new nets on
# wire-load models), against 416 with the estimate as it stands.
if {"slew" in $steps} {
    set detour [expr {[info exists ::env(SLEW_DETOUR)] ? $::env(SLEW_DETOUR) : 2.0}]
    set channel [open $platform_dir/setRC.tcl]
    set rc [read $channel]
    close $channel
    if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc -> wire_r wire_c]} {
        error "no signal wire resistance and capacitance in $platform_dir/setRC.tcl"
    }
    set_wire_rc -signal -resistance [expr {$wire_r * $detour}] -capacitance [expr {$wire_c * $detour}]
    puts "slew step: signal wire resistance and capacitance of the estimate times $detour: [expr {$wire_r * $detour}] and [expr {$wire_c * $detour}] per um"
    repair_design -slew_margin 10 -cap_margin 5 -max_utilization 70
    set_wire_rc -signal -resistance $wire_r -capacitance $wire_c
}
# DRIVERS OF SLOW NETS ON THE EXTRACTED WIRES
# The size step gives the driver of every net over the slew limit the next
# larger cell of its function and flavour until its pins are within 90% of
# the limit, and adds no net, so the extracted wires stay valid for the
# steps that follow. In run 016 most of the 57 pins left over the limit were
# BUFx2 long-wire buffers that the slew step had sized with no wire on their
# nets. Clock nets are left to the clock step.
proc larger_drives {master} {
    if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive fast vt]} {
        return {}
    }
    set own [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]
    set sizes {}
    foreach cell [get_lib_cells -quiet ${base}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {[get_property $cell dont_use] || ![regexp "^[string map {. \\.} $base]x(\\d+)(f?)_ASAP7_75t_${vt}\$" $name -> other other_fast]} {
            continue
        }
        set strength [expr {$other + ($other_fast eq "f" ? 0.5 : 0)}]
        if {$strength > $own} {
            dict set sizes $name $strength
        }
    }
    return [lmap {name strength} [lsort -stride 2 -index 1 -real $sizes] {set name}]
}

proc net_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

if {"size" in $steps} {
    report_check_types -max_slew -violators > $out_dir/slew_before_size.rpt
    set slow_nets {}
    set channel [open $out_dir/slew_before_size.rpt]
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit slew]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        dict set slow_nets [get_full_name $net] [list $net $limit]
    }
    close $channel
    set resized 0
    dict for {name net_limit} $slow_nets {
        lassign $net_limit net limit
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set inputs [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
        set best $master
        set best_slew [net_worst_slew $net]
        foreach size [larger_drives $master] {
            replace_cell [get_full_name $cell] $size
            set slew [net_worst_slew $net]
            set input_slew 0.0
            foreach input $inputs {
                set input_slew [expr {max($input_slew, [net_worst_slew $input])}]
            }
            if {$input_slew > $limit} {
                break
            }
            if {$slew < $best_slew} {
                set best $size
                set best_slew $slew
            }
            if {$slew <= 0.9 * $limit} {
                break
            }
        }
        replace_cell [get_full_name $cell] $best
        if {$best ne $master} {
            incr resized
            puts "size: [get_full_name $cell] $master > $best, worst slew on $name [format %.1f $best_slew] (limit $limit)"
        }
    }
    report_check_types -max_slew -violators > $out_dir/slew_after_size.rpt
    puts "size step: [dict size $slow_nets] nets over the slew limit, $resized drivers resized"
}
if {"setup" in $steps} {
    set sequence [expr {[info exists ::env(REPAIR_SETUP_SEQUENCE)] ? $::env(REPAIR_SETUP_SEQUENCE) : "vt_swap,sizeup,swap"}]
    repair_timing -setup -sequence $sequence -setup_margin 5 -repair_tns 100 -max_utilization 70
}
if {"hold" in $steps} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin 4 -max_buffer_percent 2 -max_utilization 70
}

# LEGALIZATION
# Cells whose footprint repair left alone are locked, so that only new and
# resized cells move and the wires of the rest stay as routed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $footprints_before $name]
        && [dict get $footprints_before $name] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "[llength $locked] cells locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $out_dir/check_placement.rpt

# NETS WITH ROUTING VIOLATIONS
# The route stage can end with a few violations that its later rounds no
# longer clear. The wires of their nets are removed with those of the
# repaired nets, so that the incremental route takes them afresh.
# With the hold step alone the step is off: rerouting the one net of the
# route stage's violation in run 012 kept the violation, and that net is a
# clock net near the tree's root.
set violation_nets {}
set channel [open [expr {"violations" in $steps ? $::env(ROUTE_DRC) : "/dev/null"}]]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                puts "WARNING: no net $name of the route stage's violations in the database"
            } elseif {[$net getSigType] ni {POWER GROUND}} {
                dict set violation_nets $name 1
            }
        }
    }
}
close $channel
puts "[dict size $violation_nets] nets with routing violations are routed again"

set touched 0
set swapped 0
set pins_after [net_pins $block]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_after $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]
        || [dict exists $violation_nets $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $footprints_before $name] && [dict get $footprints_before $name] eq [footprint [[$inst getMaster] getName]]} {
        continue
    }
    incr swapped
}
puts "repair touched $touched nets; $swapped cells are new or of another footprint"
if {$global_mode eq "incremental"} {
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
} else {
    global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt \
        -resistance_aware -critical_nets_percentage 10 -verbose
}

# The route follows in a session of its own (flow/repair_route.tcl).
write_db $out_dir/repair_placed.odb
write_guides $out_dir/repair.guide
write_timing_reports $out_dir
file rename -force $out_dir/timing_summary.txt $out_dir/timing_summary_placed.txt
