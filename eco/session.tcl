set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set top bvh_emitter
set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl
set started [clock seconds]

# Progress goes to the caller's log with the seconds since the start.
proc note {text} {
    puts $::log [format "%5d s  %s" [expr {[clock seconds] - $::started}] $text]
    flush $::log
    puts $text
}

# TIMING VIEWS AT SS, TT AND FF
# Sign-off times every mode at all three corners, so the typical view is read
# beside the two that the flow closes on.
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_*.lib]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}

# CLOSED DATABASE
# The final stage writes one SPEF for the kit's one set of extraction rules,
# and every corner reads it. A threshold swap moves no wire and no pin shape,
# so that extraction holds after every swap.
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(SPEF)
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC)
note "design read: [llength [[ord::get_db_block] getInsts]] instances"
