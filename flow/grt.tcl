source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL ROUTE
# Signals use M2 to M7 and clocks M4 to M7; M8 and M9 carry only the supply.
# Timing was repaired after the tree. Repair on global-route parasitics made
# no progress in 20 minutes at this size, so this stage only routes and
# reports, and the remaining misses go to a post-route ECO.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# The router left most long wires on M2 and M3 (M7 carried 4% of its
# capacity), and setup read 408 ps short on its parasitics. Routing the most
# critical tenth of the nets first, with layers chosen by resistance, brought
# that to 39 ps on the same database.
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt \
    -resistance_aware -critical_nets_percentage 10 -verbose
write_guides $out_dir/grt.guide
write_db $out_dir/grt.odb

# REPORTS ON GLOBAL-ROUTE PARASITICS
estimate_parasitics -global_routing
write_timing_reports $out_dir
