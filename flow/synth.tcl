yosys -import

set top bvh_emitter
set out_dir $::env(STAGE_DIR)
set lib_dir $::env(LIB_DIR)
set clock_period_ps 1176

# LIBRARIES
# RVT is named first, so flops, ties and buffers come from it. Logic maps to LVT
# alone, which leaves SLVT to timing repair within its 25% share.
set vt_order {RVT LVT SLVT}
set all_libs {}
foreach vt $vt_order {
    lappend all_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_*.lib]]
}
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_64x256.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set logic_libs [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_*.lib]]

# DFFHQx4 has no scan twin, and the fractional drives crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

foreach lib [concat $all_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove
delete t:\$print

# ARRAYS TO FLOPS
# read_slang makes every unpacked array a memory, and synth would widen its
# elements into one word. Mapped here, each element keeps its own register,
# so the flops are named after the RTL's element and bit (partial[1][6]) and
# not after a bit of the widened word (partial[0][67]), which the RTL check
# paired with the wrong register bits in run 008.
memory_collect
memory_map

# GENERIC SYNTHESIS
# Without an adder map or an early ABC pass, ABC maps the arithmetic for
# delay at the end.
synth -flatten -top $top -noabc
opt -purge

# FLOP NAMES
# Flops are named after the register bits they drive, so equivalence pairs them.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# A flop that drives an output port took the port bit's name, so the SPEF
# node axi_awaddr[7]:8 of the port's net read as a pin of that flop. Such
# flops get a _reg suffix ahead of the bit index.
tee -q -o $out_dir/ports.txt select -list x:*
tee -q -o $out_dir/cells.txt select -list c:*
set port_names {}
foreach line [split [read [set listing [open $out_dir/ports.txt]]] "\n"] {
    if {$line ne ""} {
        lappend port_names [lindex [split $line /] end]
    }
}
close $listing
set renamed 0
foreach line [split [read [set listing [open $out_dir/cells.txt]]] "\n"] {
    set cell [join [lrange [split $line /] 1 end] /]
    regsub {\[[0-9]+\]$} $cell {} base
    if {$cell ne "" && $base in $port_names} {
        yosys cd $top
        yosys rename $cell ${base}_reg[string range $cell [string length $base] end]
        yosys cd ..
        incr renamed
    }
}
close $listing
puts "renamed $renamed flops that carried port names"

# MAPPING
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# ABC sees every gate drive four buffer inputs (3.9 fF).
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
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
