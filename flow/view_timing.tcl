set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl

set out_dir $::env(VIEWS_DIR)
set top bvh_emitter
set corner $::env(CORNER)

# LIBRARIES OF ONE CORNER
# Each corner's model is written in a session of its own. With both corners
# loaded, a model takes the slow corner's clock-to-output at the fast corner
# too, which hides hold misses at the top level.
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_*.lib]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(DATABASE)

# EXTRACTION
# The kit has one set of extraction rules, so both corners' SPEF come from the
# same extraction.
set name ${top}_[string tolower $corner]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$name.spef
read_spef $out_dir/$name.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# write_timing_model counts the driving cell of the clock port into every
# arc. The SDC's drivers are therefore left out here, and the top level times
# its own drivers into the block's pins.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# MEAN CLOCK ARRIVAL
# Port budgets count from the mean arrival at the registers, which the model
# does not hold, so it goes beside the model.
set arrivals [open $out_dir/${name}_clocks.txt w]
foreach clock {clk cfg_clk} {
    puts $arrivals [format "%s mean_arrival_ps %.1f" $clock [mean_clock_arrival $clock]]
}
close $arrivals

# TIMING MODEL
# write_timing_model gives VDD and VSS as plain input pins. They are turned
# into supply pins at the library's own voltage.
write_timing_model -library_name $name -cell_name $top $out_dir/$name.model.lib
set input [open $out_dir/$name.model.lib]
set model [read $input]
close $input
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
    error "view_timing.tcl: no nom_voltage in the model"
}
set supplies "  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"
set model [regsub {(\n  nom_voltage[^\n]*\n)} $model "\\1$supplies"]
foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pattern "\n    pin\\(\"$pin\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}"
    set supply "\n    pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }"
    if {![regsub $pattern $model $supply model]} {
        error "view_timing.tcl: no plain $pin pin in the model"
    }
}
set output [open $out_dir/$name.lib w]
puts -nonewline $output $model
close $output
file delete $out_dir/$name.model.lib
