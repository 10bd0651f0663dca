set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl

# TIMING VIEWS AT SS
# The cell libraries go first, so the session works in their ps and fF.
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_*.lib]] {
        read_liberty $lib
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_64x256.lib
