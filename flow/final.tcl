source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

set out_dir $::env(STAGE_DIR)
set top bvh_emitter
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

source $::env(FLOW_DIR)/extract.tcl
set block [ord::get_db_block]
rename_instance_nets $block

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/${top}_pg.v

# EXTRACTION (flow/extract.tcl)
extract_routed $platform_dir $out_dir/$top.spef
read_spef -corner slow $out_dir/$top.spef
read_spef -corner fast $out_dir/$top.spef

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_timing_reports $out_dir
write_cell_summary $out_dir

# POWER
# Default activity at SS, for the stage's own record; the workload figure is
# the sign-off's.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_power -scene slow > $out_dir/power_ss.rpt
report_power -scene fast > $out_dir/power_ff.rpt

# ROUTING
# Wire length by layer, from the detailed route.
tee -file $out_dir/routing_summary.txt -quiet {report_wire_length -net * -detailed_route -summary}

# PICTURE
# The layout picture is drawn from a copy of the DEF without the fillers.
remove_fillers
write_def $out_dir/picture.def
