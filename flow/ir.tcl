source $::env(FLOW_DIR)/corners.tcl

# STATIC IR DROP ESTIMATE ON THE FINAL LAYOUT
# The flow's own estimate, with default activity at SS on the final SPEF and
# the macro powers of the specification. It stands beside sign-off's ir
# check, which reads its own extraction and a workload.
set out_dir $::env(STAGE_DIR)
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports {scan_en test_mode}]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { set_pdnsim_inst_power -inst [$inst getName] -power 6e-3 }
        fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power 3e-3 }
    }
}
# M8 and M9 have no resistance in the platform, so they take the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
analyze_power_grid -net VDD -corner slow -voltage_file $out_dir/voltage_vdd.csv
analyze_power_grid -net VSS -corner slow -voltage_file $out_dir/voltage_vss.csv
