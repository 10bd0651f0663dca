source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/groups.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]
# The platform's weak cells stay barred, except the HB delay cells, which
# mend hold with fewer cells than chains of BUFx2.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers that they talk to. Their clock pins come off
# the net for the build and go onto the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
}

# CLOCK GATE SPLIT
# The tree builder hung the 312 clock gates of the RTL on a tree of their own
# and built a subtree below each, up to 2,549 flops deep in the quantizer. To
# meet those gated branches it put seven delay buffers (192 ps) at the root
# of the plain registers, so the mean arrival at SS was 501 ps (run 008).
# Each gate is now copied until every copy drives at most 16 flops within
# 24 um, placed at the middle of its flops. The copies then stand at the
# leaves of one tree, beside the plain registers' leaf buffers, and drive
# their flops directly, so gated and plain branches meet without a delay
# chain. ICGx5 drives 16 flops within the clock slew limit, where ICGx1 did
# not drive even the 8 flops of a task-queue entry.
set gate_sinks 16
set gate_span [expr {24 * [$block getDbUnitsPerMicron]}]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]

set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set inst
}]
set copies 0
foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                error "[$inst getName] clocks [[$iterm getInst] getName], which is no flop"
            }
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    $inst swapMaster $gate_master
    set groups [split_groups $sinks $gate_sinks $gate_span]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy_$index"]
        set copy_net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $copy_net
        }
        $copy setLocation {*}[group_centre $group]
        $copy setPlacementStatus PLACED
        incr copies
    }
    $inst setLocation {*}[group_centre [lindex $groups 0]]
}
puts "clock gates: [llength $gates] from the RTL, $copies copies"

# The copies load the enable nets, which repair buffers before the tree.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's long runs go, and the
# tree uses LVT buffers up to BUFx12. Only the two clock nets get a tree,
# since the gates drive their flops directly. Leaves of 16 flops within
# 20 um keep the leaf buffers within the clock slew limit. The tree ignores
# the macros as obstructions, which brought the latest register from 497 to
# 471 ps at SS on run 008's placement.
# At each branch of its H-tree the builder splits the sinks with at most 60%
# on one side by default. Our sinks crowd at the west and east edges, so in
# run 021 leaves at the east edge, those of the AXI writer's port registers
# among them, hung on branches up to 300 um away in the west behind
# repeaters, and the port registers reached up to 136.7 ps after the mean at
# SS. Splits of up to 95% keep each leaf on a near branch: 40.6 ps from the
# mean, and every register from 318 to 414 ps against 325 to 506 (0.8 gave
# 52.8 ps), on the same placement before the tree's repair.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -clk_nets {clk cfg_clk} \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -clustering_unbalance_ratio 0.95 \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 20 \
    -no_obstruction_aware \
    -repair_clock_nets

write_db $out_dir/tree.odb

# SRAM CLOCK LEAVES
# Each SRAM clock pin joins a leaf net of the register tree near the macro,
# the one whose arrival is closest to the mean arrival at the registers that
# drive the macro's inputs. Hold checks into the macro then see little skew,
# and the leaf wire stays short. Arrivals are taken at SS with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name register_arrivals clock_means
set arrival_of_pin {}
set leaf_arrivals {}
dict for {pin corners} $register_arrivals {
    set arrival [dict get $corners slow]
    dict set arrival_of_pin [get_full_name $pin] $arrival
    dict lappend leaf_arrivals [get_full_name [get_nets -of_objects $pin]] $arrival
}

proc input_register_arrival {inst arrival_of_pin} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        foreach start [get_fanin -to $pin -flat -startpoints_only] {
            # Ports among the startpoints have no such property.
            if {[catch {get_property $start is_register_clock} register_clock] || !$register_clock} {
                continue
            }
            set name [get_full_name $start]
            if {[dict exists $arrival_of_pin $name]} {
                lappend arrivals [dict get $arrival_of_pin $name]
            }
        }
    }
    if {![llength $arrivals]} {
        error "no register drives the inputs of [$inst getName]"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Leaf nets below a root that clock flops, each with its distance in DBU
# from the driving buffer to the given point.
proc leaf_distances {root x y} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
                incr registers
            }
        }
        set driver [$current getFirstOutput]
        if {$registers && $driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] driver_x driver_y
            lappend leaves [list $current [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        }
    }
    return [lsort -integer -index 1 $leaves]
}

set reach [expr {50 * [$block getDbUnitsPerMicron]}]
foreach {pin root} $sram_clocks {
    set inst [$pin getInst]
    set target [input_register_arrival $inst $arrival_of_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaves [leaf_distances $root $pin_x $pin_y]
    if {![llength $leaves]} {
        error "no leaf of the tree below [$root getName] for [$inst getName]"
    }
    set near {}
    foreach leaf $leaves {
        if {[lindex $leaf 1] <= $reach || [llength $near] < 3} {
            lappend near $leaf
        }
    }
    set best ""
    set best_gap inf
    foreach leaf $near {
        set net [lindex $leaf 0]
        if {![dict exists $leaf_arrivals [$net getName]]} {
            continue
        }
        set times [dict get $leaf_arrivals [$net getName]]
        set gap [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - $target)}]
        if {$gap < $best_gap} {
            set best $leaf
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no timed leaf near [$inst getName]"
    }
    lassign $best net distance
    $pin connect $net
    puts [format "SRAM clock %s/clk on %s, %.1f um from its buffer, %.1f ps from its input registers" \
        [$inst getName] [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] \
        [sta::time_sta_ui $best_gap]]
}

write_db $out_dir/leaves.odb
