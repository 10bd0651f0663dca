set out_dir $::env(STAGE_DIR)
set log [open $out_dir/vt_swap.txt w]
source eco/session.tcl
source eco/figures.tcl
source eco/swap.tcl

# MARGINS
# Setup and hold keep 5 ps at every corner, the margin to which the repair
# stage closes (doc/eco.rst, Margins).
set setup_margin 5.0     ;# ps
set hold_margin 5.0      ;# ps
set tolerance 0.05       ;# ps that an endpoint already below its margin may move
set thresholds [list 300 150 80 40 20 $setup_margin]
set repair_passes 6

set summary [write_figures before]
set annotation [unannotated_drivers]

# ENDPOINTS AND PINS BELOW THEIR LIMITS
# From here the test controls are left free, as in the repair stage, so that
# the hold checks of func and shift are all seen at once. Endpoints already
# below a margin, and pins already over a slew or capacitance limit, are
# recorded with their slack: a round may leave them as they are but never
# make them worse.
set checks {}
foreach scene {slow typical fast} {
    lappend checks max $scene $setup_margin min $scene $hold_margin
}
set baseline {}
foreach {side scene margin} $checks {
    dict set baseline $side $scene [margin_endpoints $side $scene $margin]
    note "baseline $side $scene: [dict size [dict get $baseline $side $scene]] endpoints below $margin ps"
}
set electrical_baseline [electrical_violations]
note "baseline: [dict size $electrical_baseline] slew and capacitance violations"

# CANDIDATES
# Every LVT and SLVT cell with no pin on the clock network. Registers, clock
# gates and clock buffers keep their flavour, so that the tree's loads,
# insertion delay and skew stay as built. Each must have an RVT twin in the
# timing views.
set candidates [threshold_candidates {L SL}]
dict for {name cell} $candidates {
    if {![has_twin [lindex $cell 0] R]} {
        error "$name ([lindex $cell 0]_ASAP7_75t_[lindex $cell 1]) has no RVT twin in the timing views"
    }
}
note "[dict size $candidates] LVT and SLVT cells off the clock network"

# ROUNDS
# Each round moves every candidate whose slack at the worst corner clears the
# round's threshold one flavour up (SLVT to LVT, LVT to RVT). Every check of
# every corner then runs, and the round's swaps around each endpoint or pin
# that broke its rule are taken back until none breaks. Where none of those
# moved, the swaps in the fan-in cones of the broken pins go back, and in the
# last pass the whole round. A cell taken back keeps its flavour from then
# on. Slacks are all read before the first swap, since every swap
# invalidates the timing.
set next {SL L L R}
set held {}
set round 0
foreach threshold $thresholds {
    incr round
    set picked {}
    set read 0
    dict for {name cell} $candidates {
        if {[incr read] % 25000 == 0} {
            note "  round $round: $read candidates read, [llength $picked] picked"
        }
        if {![dict exists $held $name] && [flavour_of $name] ne "R" && [instance_slack $name] >= $threshold} {
            lappend picked $name
        }
    }
    set moved {}
    foreach name $picked {
        set flavour [flavour_of $name]
        swap $name [dict get $next $flavour]
        dict set moved $name $flavour
    }
    note "round $round, threshold $threshold ps: [dict size $moved] cells swapped"
    if {[dict size $moved] == 0} {
        continue
    }

    settle_round $round $repair_passes
}

# RESULT
lassign [broken_checks 0] broken offenders
set failed [expr {[llength $broken] > 0}]
if {[annotation_changed $annotation]} {
    set failed 1
}
set swaps [swap_record]
lappend summary {*}[write_figures after]
if {$failed} {
    set line "ECO FAIL [llength $broken] endpoints or pins below their margin or limit or worse than before"
} else {
    set line "ECO PASS"
}
note $line
lappend summary $line
write_summary $out_dir/summary.txt

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $out_dir/$top.odb
write_def $out_dir/$top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/${top}_pg.v
write_swap_list $out_dir/swaps.txt $swaps

# EXTRACTION
# Extracted afresh so that the hand-off SPEF is the ECO database's own. It
# equals the final stage's, since no wire or pin shape moved.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$top.spef
note "database, DEF, netlists and SPEF written"
close $log

if {$failed} {
    exit 1
}
