source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]
# The platform's weak cells stay barred, except the HB delay cells, which
# mend hold with fewer cells than chains of BUFx2.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

# GLOBAL ROUTE
# Signals use M2 to M7 and clocks M4 to M7; M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 \
    -congestion_report_file $out_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Slew and load were repaired at placement. repair_design on global-route
# parasitics made no progress in 20 minutes at this size, so only timing is
# repaired here.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 72
repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -max_utilization 72
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
write_guides $out_dir/grt.guide
global_connect
estimate_parasitics -global_routing
write_db $out_dir/grt.odb
write_timing_reports $out_dir

