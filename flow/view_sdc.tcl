source $::env(FLOW_DIR)/corners.tcl

set out_dir $::env(VIEWS_DIR)
set top bvh_emitter
set mode $::env(MODE)
read_db $::env(DATABASE)
read_spef -corner slow $out_dir/${top}_ss.spef
read_spef -corner fast $out_dir/${top}_ff.spef

# MODE CONSTRAINTS
# The port delays take as reference pin the register nearest the mean clock
# arrival at both corners, and write_sdc spells it out.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 3 $out_dir/${top}_$mode.sdc
