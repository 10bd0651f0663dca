set_thread_count $::env(NUM_THREADS)
set out_dir $::env(VIEWS_DIR)
set top bvh_emitter
read_db $::env(DATABASE)

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$top.v

# ABSTRACT
# -bloat_occupied_layers covers every layer that holds a shape with one
# obstruction over the whole outline. That is right for the signal layers,
# but on M8 and M9 it would hide the supply pins from the top level's grid, and
# on Pad the only shapes are the keep-out's. Those three layers keep the
# keep-out alone.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set keep_out {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M8 M9 Pad}} continue
    dict lappend keep_out $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
foreach layer {M8 M9 Pad} {
    if {![dict exists $keep_out $layer]} {
        error "views.tcl: no keep-out obstruction on $layer"
    }
}

write_abstract_lef -bloat_occupied_layers $out_dir/$top.bloated.lef
set input [open $out_dir/$top.bloated.lef]
set output [open $out_dir/$top.lef w]
set in_obstructions 0
set layer ""
while {[gets $input line] >= 0} {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obstructions 1
    } elseif {$in_obstructions && $words eq "END"} {
        dict for {name rectangles} $keep_out {
            puts $output "    LAYER $name ;"
            puts $output [join $rectangles \n]
        }
        set in_obstructions 0
    } elseif {$in_obstructions} {
        regexp {^LAYER (\S+) ;} $words -> layer
        if {$layer in {M8 M9 Pad}} continue
    }
    puts $output $line
}
close $input
close $output
file delete $out_dir/$top.bloated.lef
