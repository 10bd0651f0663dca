source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/groups.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]

# CONSTRAINTS
# Repair runs with scan_en and test_mode free, so their nets are buffered and
# the shift paths are repaired with the rest. The reports hold them at 0.
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7, M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# SCAN ENABLE
# scan_en reaches every one of the 24,965 scan flops. Repair rebuilt the
# Steiner tree of that net after each buffer that it added, and in a trial
# placement it was still on that one net after 40 minutes. Held as
# dont_touch, the net still had its delay reduced afresh after every resized
# flop. The scan-enable pins therefore wait on an undriven net until
# placement is done, and then get a tree of their own below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_net [$block findNet scan_en]
set waiting_net [odb::dbNet_create $block scan_enable_waiting]
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $waiting_net
    }
}

# GLOBAL PLACEMENT
# The cells fill about half of the free core (GPL-0019 read 49.7% in run
# 008). A target density of 0.60 packed the collapse unit into one band south
# of the node buffer at 60%, while the north-east and south-west stood nearly
# empty, and detailed routing left 3,231 violations in one 43 um square
# there. The target now sits five points above the average, and
# routability-driven placement inflates cells where the wiring estimate
# overflows, up to a local density of 0.70.
# CI places without timing and leaves repair out, to stay within its time;
# every check below still runs on that database.
set density 0.55
set ci_placement [expr {[info exists ::env(PLACE_CI)] && $::env(PLACE_CI)}]
set placement_args [list -density $density -pad_left 1 -pad_right 1]
if {!$ci_placement} {
    lappend placement_args -timing_driven -routability_driven -routability_max_density 0.70
}
global_placement {*}$placement_args

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# SCAN-ENABLE TREE
# Leaf buffers drive at most 24 scan flops within 30 um, and each level
# above drives at most 24 buffers within 90 um, until 24 or fewer remain on
# scan_en. Each buffer stands at the middle of its loads.
set sinks {}
foreach iterm [$waiting_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
}
set level 0
while {[llength $sinks] > 24} {
    set master [[ord::get_db] findMaster [expr {$level ? "BUFx8_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]]
    set span [expr {($level ? 90 : 30) * $dbu}]
    set loads {}
    set index 0
    foreach group [split_groups $sinks 24 $span] {
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $scan_net
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
        }
        lassign [group_centre $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend loads [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan enable: level $level, $index buffers"
    set sinks $loads
    incr level
}
foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $scan_net
}
odb::dbNet_destroy $waiting_net

# REPAIR AT SS
# Every port gets its own buffer, which then drives the top of the
# scan-enable tree.
estimate_parasitics -placement
buffer_ports
if {!$ci_placement} {
    repair_design
}
if {!$ci_placement} {
    repair_timing -setup -repair_tns 100 -max_utilization 70
}

# DETAILED PLACEMENT
# Buffers from repair come without supply connections until global_connect.
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
global_connect

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] supply pins without a net, such as [lrange $floating 0 4]"
}
write_db $out_dir/place.odb
write_def $out_dir/place.def

# TIMING REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# check_setup counts the first stages of the reset synchronizers as
# unconstrained, as their only bound is the set_max_delay from the pin.
check_setup -unconstrained_endpoints -verbose > $out_dir/check_setup.rpt
set unconstrained {}
set check [open $out_dir/check_setup.rpt]
foreach line [split [read $check] "\n"] {
    set name [string trim $line]
    if {![string match */* $name] || [llength [get_pins -quiet $name]] != 1} {
        continue
    }
    set sources [lmap source [get_fanin -to [get_pins $name] -flat -startpoints_only] {get_full_name $source}]
    if {"rst_n" ni $sources && "cfg_rst_n" ni $sources} {
        lappend unconstrained $name
    }
}
close $check
if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > $out_dir/timing_setup.rpt
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -format end \
    > $out_dir/timing_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
set summary [open $out_dir/place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CELLS AND VT MIX
set counts {R 0 L 0 SL 0}
set cells 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match SDFH* [$master getName]]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
puts $summary "cells $cells"
puts $summary "scan_flops $flops"
puts $summary [format "cell_area_um2 %.1f" $area]
foreach {vt count} $counts {
    puts $summary [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / $cells}]]
}
close $summary
report_design_area
exec klayout -b -rd def_path=$out_dir/place.def -rd png_path=$out_dir/place.png \
    -r $::env(FLOW_DIR)/layout_image.py >& $out_dir/layout_image.log

# POWER AND DROP ESTIMATE
# Default activity, with the macro powers of the specification. M8 and M9
# have no resistance in the platform, so they take the extraction rules'.
report_power > $out_dir/power.rpt
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { set_pdnsim_inst_power -inst [$inst getName] -power 6e-3 }
        fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power 3e-3 }
    }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
analyze_power_grid -net VDD -voltage_file $out_dir/voltage_vdd.csv
analyze_power_grid -net VSS -voltage_file $out_dir/voltage_vss.csv

# CONGESTION
# Global routing here only measures demand, the routed guides are not kept.
# Five rounds of rip-up show where it overflows at a fraction of the time.
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $out_dir/congestion.rpt -verbose
