set out_dir $::env(STAGE_DIR)
set log [open $out_dir/recover_power.txt w]
source eco/session.tcl
source eco/figures.tcl

set setup_margin 5.0     ;# ps, as in the swap by slack
set hold_margin 5.0      ;# ps
set recovery_percent 100

proc masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [$inst getMaster]
    }
    return $found
}

# Endpoints below the swap's margins, with the test controls free as in its
# rounds.
proc margin_counts {stage} {
    set lines {}
    foreach scene {slow typical fast} {
        lappend lines [format "%s %s endpoints below %.1f ps setup %d, below %.1f ps hold %d" $stage $scene \
            $::setup_margin [dict size [margin_endpoints max $scene $::setup_margin]] \
            $::hold_margin [dict size [margin_endpoints min $scene $::hold_margin]]]
    }
    foreach line $lines {
        note $line
    }
    return $lines
}

set summary [write_figures before]
lappend summary {*}[margin_counts before]
set before [masters]

# POWER RECOVERY
# Resizing on a routed database that was read from disk stops with a
# segmentation fault in the global router's callback unless incremental
# global routing is open. It is never closed, since no net is routed again
# and no database is written. The swap's setup margin is given, but in this
# OpenROAD repair_timing passes it to setup repair only and rsz::recover_power
# keeps its own, so the endpoints below the margins are counted afterwards.
global_route -start_incremental
note "power recovery over $recovery_percent% of the paths with slack"
repair_timing -recover_power $recovery_percent -setup_margin $setup_margin
note "power recovery done"

# CHANGES
# A change within one base name is a flavour swap, which needs no routing.
# Another size or function needs its pins checked against the routing, and
# another width needs placement and routing again.
set after [masters]
set changes {}
set resized 0
set widened 0
dict for {name master} $before {
    if {![dict exists $after $name]} {
        dict incr changes removed
        continue
    }
    set new [dict get $after $name]
    if {$new eq $master} {
        continue
    }
    if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]
        && [regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$new getName] -> new_base new_flavour]
        && $base eq $new_base} {
        dict incr changes "$flavour to $new_flavour"
    } else {
        incr resized
    }
    if {[$new getWidth] != [$master getWidth]} {
        incr widened
    }
}
dict for {name master} $after {
    if {![dict exists $before $name]} {
        dict incr changes added
    }
}
set lines {}
foreach step [lsort [dict keys $changes]] {
    lappend lines "recovered $step: [dict get $changes $step]"
}
lappend lines "recovered by another size or function: $resized"
lappend lines "recovered to another cell width: $widened"
foreach line $lines {
    note $line
}
lappend summary {*}$lines

lappend summary {*}[write_figures after]
lappend summary {*}[margin_counts after]
set summary_file [open $out_dir/summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file
close $log
