source $::env(FLOW_DIR)/corners.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)

# Guides from the global route, repair included.
read_guides $::env(GUIDES)
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# On the spread placement the violations fall from 28,515 after the first
# round to 2 after the sixth (run 010). In that run a worker of round 60 then
# ran alone for over 30 minutes on the last violation, so the router stops
# after round 30 and the post-route repair routes the nets of whatever
# violation remains.
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1 -droute_end_iter 30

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

# EXTRACTION
# For the repair stage, which must not extract in its own session: extraction
# drops the router's patches, and the incremental route then met 1.4 million
# violations in its first round (run 010).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
