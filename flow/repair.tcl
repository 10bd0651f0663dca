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
# Repair works on the route stage's extraction of the routed wires. Nets that
# repair creates or changes are sized on wire-load models (EST-0027) until
# routed again. A placement estimate made before the SPEF is read stops
# repair_design with EST-0104 (inconsistent parasitics state).
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
write_timing_reports $out_dir
file rename -force $out_dir/timing_summary.txt $out_dir/timing_summary_before.txt

# Each net's pins and their places before repair, so that the wires of every
# net that repair touches can be removed and routed again.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[$inst getOrient]@[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Slew and capacitance first, then setup at SS and hold at FF. On wire-load
# models and with the hold buffers free, repair_design gave run 011 178
# HB1xp67 cells as long-wire and slew buffers, one of which drove 42.9 fF at
# 1,025 ps once routed (setup -542 ps), so the hold buffers are freed for
# hold repair alone. The margins allow for the change in every wire when the
# stage routes the whole design again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -max_utilization 70

# LEGALIZATION
# Cells that repair left alone are locked, so that only new and resized cells
# move and the wires of the rest stay as routed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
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
set violation_nets {}
set channel [open [file join [file dirname $::env(DATABASE)] route_drc.rpt]]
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

# NEIGHBOURS OF CHANGED CELLS
# A cell that repair adds, resizes or moves can take the access point of a
# routed pin beside it, and the router then stops (DRT-1231 on a scan input
# next to a new buffer in run 010). The nets of every cell within 1 um of a
# changed cell are routed again.
set dbu [$block getDbUnitsPerMicron]
set reach $dbu
set bucket [expr {2 * $dbu}]
set widest [expr {6 * $dbu}]
set locked_names {}
foreach inst $locked {
    dict set locked_names [$inst getName] 1
}
set grid {}
set changed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend grid "[expr {[$box yMin] / $bucket}],[expr {[$box xMin] / $bucket}]" $inst
    if {![dict exists $locked_names [$inst getName]]} {
        lappend changed $inst
    }
}
set neighbour_nets {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set row [expr {($y0 - $widest) / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
        for {set column [expr {($x0 - $widest) / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
            if {![dict exists $grid "$row,$column"]} {
                continue
            }
            foreach other [dict get $grid "$row,$column"] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set neighbour_nets [$net getName] 1
                    }
                }
            }
        }
    }
}
puts "[llength $changed] changed cells; [dict size $neighbour_nets] nets on them and their neighbours are routed again"

set touched 0
set pins_after [net_pins $block]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_after $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]
        || [dict exists $violation_nets $name] || [dict exists $neighbour_nets $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "repair touched $touched nets"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# The route follows in a session of its own (flow/repair_route.tcl).
write_db $out_dir/repair_placed.odb
write_guides $out_dir/repair.guide
