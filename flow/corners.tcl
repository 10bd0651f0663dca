set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(NUM_THREADS)
source $platform_dir/liberty_suppressions.tcl

# TIMING VIEWS AT SS AND FF
# Setup is closed at SS and hold at both corners. The SRAMs have only a
# typical view, which both corners read (the SDC derates it by 10%).
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${tag}_*.lib]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
