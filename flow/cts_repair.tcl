# CLOCK TREE STAGE, SECOND SESSION
# Reads the tree with the SRAM clock pins on its leaves (flow/cts.tcl) in a
# session of its own: an estimate made in the tree's session after those
# pins joined their nets, but before the timer had seen them, left the
# joined nets without wires for the rest of that session (the output FIFO
# macros' leaf read under 56 ps of clock slew at SS there, 122.7 ps here),
# so the clock-pin slew and the timing repair start from an estimate of
# every net.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_slew.tcl

set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set_wire_rc -clock -layer M5
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# CLOCK PIN SLEW (flow/clock_slew.tcl): every register and clock gate pin
# within 70 ps at SS, a pin further than 20 um from a branch buffer moved to
# the nearest leaf.
repair_clock_pin_slew 70 20

# TIMING REPAIR AFTER THE TREE
# The SDC was read again with the tree built, so the port budgets count from
# the mean arrival at the registers. Hold is repaired at both corners.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out_dir/check_placement.rpt
global_connect
write_db $out_dir/cts.odb

# REPORTS
estimate_parasitics -placement
write_timing_reports $out_dir
write_cell_summary $out_dir
