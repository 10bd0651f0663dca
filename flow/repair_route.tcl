source $::env(FLOW_DIR)/corners.tcl

# INCREMENTAL ROUTE OF THE POST-ROUTE REPAIR
# In a session of its own, on the legalized database and guides that the
# repair session wrote. The first try routes only the nets whose wires repair
# removed. On a routed database the router can stop on a pin that it finds
# without an access point (DRT-1231) in a net that it rips up: this came in
# the second round of two tries on run 010, on pins that repair had not
# touched, and pin access run beside the repair found no pin whose access
# point had changed. The second try (ROUTE_ALL=1) removes every signal wire
# and routes the whole design again on the same guides, as the route stage
# does.
set out_dir $::env(STAGE_DIR)
read_db $out_dir/repair_placed.odb
read_guides $out_dir/repair.guide
set block [ord::get_db_block]

if {[info exists ::env(ROUTE_ALL)] && $::env(ROUTE_ALL)} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "every signal wire removed: $removed nets"
}

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1 -droute_end_iter 30

# FILL
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose -report_file_name $out_dir/check_placement_fill.rpt
global_connect
write_db $out_dir/repair.odb
