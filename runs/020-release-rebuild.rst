Run 020: release rebuild from a clean checkout (not finished)
=============================================================

The machine that ran run 019 was replaced and the build folder lost, with
the ECO's sign-off and the release runs unfinished (``runs/019-touchup.rst``).
This run is the release run: one ``make signoff`` from a clean
checkout, from synthesis through the level's
sign-off, the leakage ECO, its sign-off and the views, with
``signoff run --release`` on both configurations.

A clean clone of commit 69cbd39 (run 019's flow, aafb5c0, with the pending
list emptied) in /var/cache, with its own empty build folder, ran from
06:28:

    make signoff NUM_THREADS=8 SIGNOFF_ARGS="--release --record"

``--release`` runs every check with the release bars (nothing may be open)
and ``--record`` renews ``runs/signoff.csv``; a test run of the command
line (``--release --record --only lock``) was refused only for ``--only``.
Tools: OpenROAD 26Q2, signoff 1.6d, KLayout 0.30.8, Yosys 0.69, on a
machine of 15 cores (Intel Xeon at 2.0 GHz) and 47 GB, NUM_THREADS=8 and
14 threads for the router.

The first start at 06:26 ran without ``NUM_THREADS=8`` (the Makefile's
default is 4, and runs 014 to 019 used 8); it was stopped in synthesis
after two minutes and the build folder removed before the start above.

Stages so far
-------------

Every stage so far repeated runs 018 and 019 to the last digit:

.. list-table::
   :header-rows: 1

   * - Stage (own reports)
     - Run 018
     - Run 020
     - Time, run 018 / run 020
   * - Synthesis: cells without the seven macros; floorplan utilization
     - 94,140 (sign-off, run 019); 54.04% (run 009 on)
     - 94,140; 54.04%
     - 3 / 5 minutes with the grid
   * - Placement: setup at SS, cells
     - +10.8 ps, 90,673
     - +10.8 ps, 90,673
     - 27 / 42 minutes (CI beside it)
   * - Tree stage: setup at SS / hold at FF
     - +1.4 / -6.3 ps
     - +1.4 / -6.3 ps
     - 12 / 13 minutes
   * - Tree stage: ``clk`` port registers from the mean, SS / FF
     - 79.4 / 66.5 ps
     - 79.4 / 66.5 ps
     -
   * - Global route: setup at SS, WNS / TNS; hold at FF
     - -51.1 / -515.3 ps; -4.2 ps
     - -51.1 / -515.3 ps; -4.2 ps
     - 10 / 17 minutes
   * - Detailed route: violations at the end; router's peak
     - 0; 44.7 GB
     - 0; 44.6 GB
     - 41 / 87 minutes (router 37 / 78.7)
   * - Threshold-only repair: swaps L to SL, R to L, R to SL, L to R
     - 618, 59, 13, 3
     - 618, 59, 13, 3
     - 10 / 18 minutes
   * - Threshold-only repair: setup at SS; hold at FF; pins over the slew limit
     - +0.8 ps; -1.4 ps (5 endpoints); 1,062
     - +0.8 ps; -1.4 ps (5 endpoints); 1,062
     -
   * - Repair stage session: slew and capacitance violations; resized; buffers
     - 527 and 1; 119; 791 on 521 nets
     - 527 and 1; 119; 791 on 521 nets
     - 7 / 15.5 minutes
   * - Repair stage session: setup endpoints; hold buffers; largest move
     - 9; 66; 19.1 um
     - 9; 66; 19.1 um
     -

The router's iterations took 23.6, 33.3, 12.4 and 5.6 minutes (28,725,
3,620, 1,989 and 40 violations after each), then a minute or two of
small iterations to none.

Run time on this machine
------------------------

This machine takes about twice as long as run 018's and 019's in the
router (78.7 minutes against 37, 16 h 18 min of CPU time) and 1.3 to 1.7
times as long in the other stages. At run 018's and 019's stage times
scaled by those figures, the stages after the route (threshold-only
repair about 15 minutes, repair stage about 80, setup round about 130,
touch-up about 65, final stage about 15) and the two sign-offs (about
2 hours together) come to about 5 h 15 min more, so that ``make signoff``
from a clean checkout takes about 9 h 30 min here: longer than a working
session, against the aim of five hours. The post-route stages are the
largest share after the first route: each of the repair stage, the
setup round and the touch-up runs the router on the whole design again
(run 019: 32, 59 and 26 minutes on the faster machine), however few nets
changed.

Where the run stood
-------------------

The repair stage ran from 09:32 to 11:46: the session 15.5 minutes, the
first route try 65 (no ``DRT-1231`` stop, since
``flow/repair_access_pins.txt`` frees its pins), ending with 2 M4 spacing
violations at the keep-out's west edge as in run 018, and the route of
their nets 54. The setup round followed: extraction 2 minutes, session 10
(its reports at the session's end: setup -44.2 ps at SS on the estimate
before its route, hold at FF -7.2 ps), first route 79 minutes, ending at
13:18 with one M4 spacing violation at the keep-out's west edge (y 107.0
um), as in run 018; its second route session, which the touch-up's
keep-out move follows, was running when the working session ended, which
ends every run. The stages up to the repair stage are in the build folder
of that clone; if it survives, ``make signoff NUM_THREADS=8
SIGNOFF_ARGS="--release --record"`` in the same clone goes on from the
setup round. Neither sign-off, the ECO, the views nor the release runs
were reached, so release 1.0 is not made.
