Runs
====

Each row is one run of the flow that decided something; its record is the
file named in the first column.
``runs/signoff.csv`` holds the main figures of the last full sign-off run. It
is written by the sign-off command's ``--record`` (run 010), and the
sign-off's ``record`` check compares later runs with it.
Its ``bvh`` and ``bvh_eco`` rows hold run 022's figures, from the level's
and the ECO's sign-off with ``--record``.
WNS and TNS are setup figures at SS with the sign-off SDC (5% derates, 35 ps
uncertainty); hold is the worst hold slack at FF before the clock tree unless
the stage says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001-contexts
     - 8c3ecc8
     - synthesis
     -
     -
     -
     -
     -
     - 13,335 at 3 contexts
   * - 002-first-placement
     - 29bbf53
     - detailed placement
     - +0.001
     - 0
     - not run
     - not run
     - not run
     - 15,518 cells, 15,840 macros
   * - 004-placement-after-path-fixes
     - after f5f0e4b
     - detailed placement, global route
     - +0.0002
     - 0
     - not run
     - 112
     - not run
     - 15,525 after the scan swap, 15,840 macros
   * - 005-clock-tree-trials
     - 8057116, with its cts.tcl edited in copies
     - clock tree and repair
     - -0.011
     - -0.124
     - -0.074 at FF
     - not run
     - not run
     - 17,263 cells, 15,840 macros
   * - 006-global-route-layers
     - f52fdc5
     - global route
     - -0.039 (route parasitics)
     - -0.936
     - -0.054 at FF
     - 0
     - not run
     - as run 005
   * - 007-first-full-pass
     - b983fa3 to 3a47fbe
     - first detailed-routing round (not finished)
     - -0.049 (route parasitics)
     - -1.786
     - -0.047 at FF
     - 0
     - 38,804 router violations after round one
     - 17,316 cells, 15,840 macros
   * - 008-routing-to-sign-off
     - 9adb34b to 6b46a99
     - one detailed-routing round, final database, GDS, full sign-off
       (SIGNOFF FAIL)
     - -0.057 (extracted)
     - -6.27
     - -0.062 at FF (extracted)
     - 0
     - 28,724 router violations after one round; 19 DRC rules, 692 shorts
     - 17,316 cells, 15,840 macros
   * - 009-spread-placement
     - 8f675ab
     - second detailed-routing round (machine restarted at 30% of it)
     - -0.042 (global-route parasitics)
     - -0.567
     - -0.005 at FF (global-route parasitics)
     - 0
     - 28,515 router violations after round one
     - 17,258 cells after the tree, 15,840 macros
   * - 010-routing-to-the-end
     - 3613da2 to c281a5a
     - detailed route to round 30, final database, GDS, full sign-off
       (SIGNOFF FAIL on stale pending rows; routing, slack, clocks and
       electrical open)
     - -0.046 (sign-off)
     - -4.67
     - -0.009 at FF (sign-off)
     - 0
     - 1 router violation; DRC and LVS pass
     - 17,258 cells, 15,840 macros
   * - 011-release-run
     - 35dcd1b to ceb9600
     - post-route repair tries (full second route), final database of the
       route stage, full sign-off (SIGNOFF OPEN; routing, slack, clocks and
       electrical open), leakage ECO and its sign-off, views
     - -0.046 (sign-off); -0.151 after the repair's second route
     - -4.67
     - -0.009 at FF (sign-off)
     - 0
     - 1 router violation; DRC and LVS pass; none after the repair's second
       route
     - 17,258 cells, 15,840 macros
   * - 012-clock-repair
     - fe2e37f, ed72d58
     - post-route repair with a clock step and an incremental route on run
       011's routed database, final database (sign-off not run)
     - -0.181 (final stage)
     - -35.76
     - -0.060 at FF (final stage)
     - 0
     - 1 router violation (the M6 spacing of runs 010 and 011)
     - not read (102,388 cells after repair)
   * - 013-threshold-repair
     - 7d69f94, 9c8eac6
     - rebuild to the routed database on a new machine, threshold-only
       post-route repair, final database (sign-off not run)
     - +0.001 (final stage); -0.046 before the repair
     - 0
     - -0.006 at FF (final stage)
     - 0
     - 1 router violation (the M6 spacing of runs 010 to 012)
     - 17,258 cells, 15,840 macros
   * - 014-release-run
     - 8efbb64
     - rebuild from an empty build folder on a new machine, threshold-only
       repair as the final stage's input, full sign-off (SIGNOFF OPEN; routing, slack, clocks and electrical open),
       leakage ECO and its sign-off, views
     - +0.001 (sign-off)
     - 0
     - -0.006 at FF (sign-off)
     - 0
     - 1 router violation; DRC and LVS pass
     - 17,258 cells, 15,840 macros
   * - 015-hold-repair
     - a8e86e0
     - hold step of the repair stage on the threshold-only repair's
       database with an incremental route of its 126 nets, on run 014's
       build folder; full sign-off (every setup and hold item met; routing,
       clocks and electrical open), leakage ECO and its sign-off, views
     - +0.0007 (sign-off)
     - 0
     - +0.004 at FF (sign-off)
     - 0
     - 1 router violation (the same); DRC and LVS pass
     - 17,265 cells, 15,840 macros
   * - 016-slew-repair
     - 7a85a2d, 0c835c8
     - slew, setup and hold steps of the repair stage on the threshold-only
       repair's database (774 buffers, 101 resized, 63 hold buffers), full
       global route of the 1,673 changed nets, the route stage's violation
       routed beside a clearance obstruction; final database (sign-off not
       run): slew misses 1,161 to 57 pins, no router violation, setup failed
     - -0.164 (final stage)
     - -19.98
     - -0.004 at FF (final stage)
     - 0
     - 0 router violations
     - 17,328 cells, 15,840 macros
   * - 017-setup-round
     - f0cd53a, 2711160
     - setup round on run 016's routed repair database (17 clock buffers
       to SLVT, 50 slow nets' drivers larger, 46 cells resized for setup,
       5 hold buffers), route of its 140 nets; final database; sign-off
       of slack, clocks and electrical only (first try, f0cd53a: larger
       clock buffers, hold -0.054 at FF, taken out)
     - +0.0019 (final stage)
     - 0
     - +0.0039 at FF (final stage)
     - 0
     - 0 router violations
     - 17,337 cells, 15,840 macros
   * - 018-tree-clock-slew
     - 22164e8, e302c31
     - rebuilt from an empty build folder; clock-pin slew mended at the
       tree stage (9 clock buffers larger, one register to a leaf); route
       stage with no violation; threshold-only repair, repair stage and
       setup round; final database; sign-off of slack, clocks, electrical
       and routing only
     - +0.0076 (final stage)
     - 0
     - +0.0040 at FF (final stage)
     - 0
     - 2 router violations at the keep-out
     - 17,321 cells, 15,840 macros
   * - 019-touchup
     - fbb509e, aafb5c0
     - touch-up on run 018's setup round (two leaf clock buffers larger,
       two buffers on slow nets, two cells off the keep-out, 13 nets routed
       globally on M6 and M7; first try with the incremental route's own
       layers: hold -0.0233 at FF, taken out); final database; full
       sign-off SIGNOFF PASS; leakage ECO and views pass; the ECO's
       sign-off cut off by the machine's shutdown
     - +0.0078 (sign-off)
     - 0
     - +0.0038 at FF (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 17,322 cells, 15,840 macros
   * - 020-release-rebuild
     - 69cbd39
     - ``make signoff`` from a clean checkout on a slower machine, with
       ``--release --record``; every stage repeated runs 018 and 019 to
       the last digit as far as it went (the setup round's second route session); about 9 h 30 min
       for the whole run there, so not finished
     - +0.0008 (threshold-only repair)
     - 0
     - -0.0014 at FF (threshold-only repair)
     - 0
     - 0 router violations after the route stage
     - as runs 018 and 019
   * - 021-reset-mend
     - 5b198a2, 2f17ef7, 8d3168c
     - rebuilt from synthesis with the reset mend; tree with splits of up
       to 95% (port registers 40.0 ps from the mean at the tree stage,
       149.6 ps with the default); route, threshold-only repair, repair
       stage (one ``DRT-1231`` stop, 4 violations at the keep-out left);
       a second threshold-only repair in place of the setup round and the
       touch-up; final database; level sign-off
     - -0.0603 (final stage)
     - -2.264
     - -0.0000 at FF (final stage)
     - 0
     - 4 router violations at the keep-out
     - 17,164 cells, 15,840 macros
   * - 022-touchup-chain
     - adf5bc8 to 8aeea85, 4575983
     - on run 021's routes: the touch-up on the second threshold-only
       repair (a clock net split, 32 slow nets mended, 4 keep-out
       violations moved), then the last touch-up with clearance strips at
       the keep-out; final database; level and ECO sign-off with
       ``--record``: SIGNOFF PASS
     - +0.0059 (sign-off)
     - 0
     - +0.0041 at FF (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 17,183 cells, 15,840 macros
