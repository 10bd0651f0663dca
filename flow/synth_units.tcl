yosys -import

set top bvh_emitter
set out_dir $::env(STAGE_DIR)
set lib_dir $::env(LIB_DIR)
set clock_period_ps 1176

# LIBRARIES
# Libraries, cell choice and mapping are those of flow/synth.tcl. Only the
# flattening is left out, so every cell stays in the module that holds it.
set vt_order {RVT LVT SLVT}
set all_libs {}
foreach vt $vt_order {
    lappend all_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_*.lib]]
}
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_64x256.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_*.lib]]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

foreach lib [concat $all_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
# read_slang flattens the design unless it is told to keep the hierarchy.
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove
delete t:\$print

# GENERIC SYNTHESIS, HIERARCHY KEPT
synth -top $top -noabc
opt -purge

splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints_file $out_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

set abc_libs {}
foreach lib $logic_libs {
    lappend abc_libs -liberty $lib
}
abc -D $clock_period_ps -constr $constraints_file {*}$abc_libs {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# REPORTS
set stat_libs {}
foreach lib [concat $all_libs $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $out_dir/units_stat.json stat -json -top $top {*}$stat_libs
tee -o $out_dir/units_stat.txt stat -top $top {*}$stat_libs
