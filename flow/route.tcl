source $::env(FLOW_DIR)/corners.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)

# Guides from the global route, repair included.
read_guides $::env(GUIDES)
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The router runs every round to the end. In run 008 its first round on a
# placement at density 0.60 left 30,055 violations, and the second round ran
# too slowly to finish; the placement is now spread to the real utilization.
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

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
