source $::env(FLOW_DIR)/corners.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)

# Guides from the global route, repair included.
read_guides $::env(GUIDES)
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# With M2 at a global-route adjustment of 0.25, the first round took 67
# minutes and 42 GB and left 38,804 violations, most of them on M2 (run 007).
# The global route now leaves M2 to the pins, and the first round takes 46
# minutes and leaves 30,055 violations, but the second ran at 10 minutes a
# tenth of the die with 43 of the machine's 47 GB in use (run 008). The
# router stops after its first round (-droute_end_iter counts from 0), so
# that the layout reaches extraction, GDS and sign-off with the violations
# that round leaves; sign-off's routing and DRC checks then report them.
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 0 -verbose 1

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so this check has
# nothing to measure and no repair follows. It runs to show that.
check_antennas -report_file $out_dir/antenna.rpt

# FILL
# Every gap in the rows gets a filler cell. The placer wants one of each
# flavour, so that each filler can match the Vt implant of its neighbours.
# Fillers carry only the rails, so they go in after routing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
global_connect
write_db $out_dir/route.odb
