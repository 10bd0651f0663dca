Run 010: detailed routing to the end, post-route repair and sign-off
===================================================================

A clean clone of commit 3613da2 ran ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=12`` in /work with its build folder under /var/cache.
It differs from run 009 only in the router's threads (14, with nothing else
running) and, from commit 10b0c71 on, which the clone took before its repair
stage, in the post-route repair's legalization (cells that repair leaves
alone stay locked, and mirroring is off the routed database).
Synthesis, floorplan, grid, placement, tree and global route repeated run 009
figure for figure (90,673 placed cells, setup +10.8 ps after placement,
+1.4 ps after the tree, -41.8 ps at global route).

Tree trials
-----------

Beside the run, copies of ``flow/cts.tcl`` built the tree again on its placed
database with one option added, and timed it on placement parasitics before
any repair (2 threads each, 5.4 minutes, 2.6 GB).
Run 009's trial of the committed tree on the same database gave a mean of
369.2 ps and port registers up to 76.9 ps from it at SS.

.. list-table::
   :header-rows: 1

   * - Option
     - Mean at SS (ps)
     - Port registers from the mean, SS / FF (ps)
     - Setup WNS before repair (ps)
   * - ``-num_static_layers 3``
     - 409.9
     - 126.4 / 108.0
     - -464.7
   * - ``-num_static_layers 5``
     - 426.9
     - 148.0 / 129.2
     - -493.6
   * - ``-num_static_layers 8``
     - 428.6
     - 146.3 / 128.1
     - -490.5
   * - ``-macro_clustering_size 16 -macro_clustering_max_diameter 24``
     - the tree builder stopped on an assertion in its clustering
       (``stl_vector.h:1130``, index out of range)
     -
     -

With static layers the upper levels follow the sub-regions' geometry rather
than the sinks, and both the mean and the spread grew.
The gate copies, which the tree builder clusters as macro sinks in groups of
4 within 168 um, could not be clustered more tightly.
The committed tree stays.

Detailed route
--------------

With 14 threads and nothing else running, the first route stage ran every
round up to round 60:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4 and 5
     - 6 to 20
     - 21 to 59
   * - Violations
     - 28,515
     - 3,447
     - 1,991
     - 68
     - 13
     - 2 (metal spacing on M4 and M6)
     - 1 (metal spacing on M6)
   * - Time
     - 16.9 min
     - 18.7 min
     - 8.4 min
     - 3.9 min
     - 2 to 3 min
     - under a minute each
     - under a minute each

Pin access took 2.9 minutes, and the peak was 44.5 GB in round 1 (a 16 GB
swap file was added during the round as a guard; it was never used).
In round 60, a stubborn-tile round, one worker then ran alone for over 30
minutes, in rip-up and rerouting within one window (gdb on the process), and
the stage was stopped at 20:07.
``flow/route.tcl`` now ends after round 30 (commit 54e1b56), and the
post-route repair routes the nets of the violations that the route stage
reports (commit b1b281f).
The route stage was run again from the same global route.
The second route stage (commit 54e1b56) repeated the first round for round,
28,515 violations after round 0 down to 1 (metal spacing on M6, between
``clknet_1_1_0_clk_regs`` and the obstructions at (149.8, 112.2) um near the
node buffer ``u_nb_t1_even``) after round 30, in 52 minutes from 20:08.

Post-route repair
-----------------

The repair stage extracted the routed database in its own session and timed
it before any change:

.. list-table::
   :header-rows: 1

   * - Figure (extracted, before repair)
     - Run 010
   * - Setup WNS / TNS at SS
     - -46.2 ps / -4.67 ns (305 endpoints)
   * - Hold WNS at SS / FF, TNS at FF
     - -22.9 ps / -16.5 ps, -76.7 ps
   * - clk port registers from the mean, SS / FF
     - 73.6 ps / 55.0 ps (mean 343.7 ps at SS)
   * - cfg_clk port registers from the mean, SS / FF
     - 4.4 ps / 2.0 ps
   * - Pins over the 320 ps slew limit
     - about 1,300 (worst 872 ps)

Reading the SPEF lost the parasitics of the scan-enable nets
(``STA-1652 ... pin scan_enable_0_174:270 not found``, over 1,000 times):
placement named each of the 1,132 scan-enable buffers and its output net
alike, so a SPEF node of the net reads as a pin of the buffer.
Run 008's port flops lost their nets' parasitics the same way.
The final stage now renames any net that bears an instance's name before it
writes the database and extracts (commit c281a5a, taken by this run), and
placement names the nets apart (commit 9fc46e2, for the next run).

Repair fixed 389 slew violations with 205 buffers and 74 resizes, brought
setup to +5.5 ps on its estimate (63 resizes, 54 of them to a faster Vt) and
hold to +5.1 ps with 95 buffers; legalization with the other 101,940 cells
locked moved 425 cells, at most 19 um.
The incremental detailed route then reported 1,436,120 violations at half of
its first round, at 45.6 GB, and was stopped at 21:12.
The stage had extracted the database in the same session before routing, and
extraction drops the router's patches; we take that for the cause.
The route stage now writes its own SPEF after its database, and the repair
stage reads it (commit 5dda81a); that has not yet run.

The stage was tried again beside the sign-off run with that change, on a copy
of the final database (whose nets carry the new names) and its SPEF, with 3
threads and its memory held to 25 GB by ``ulimit -v`` so that it could not
starve the sign-off.
Repair made the same changes, and the incremental route had 0 violations at
10% of its first round, against 1,436,120 before; it then stopped on the
memory limit (24.6 GB, ``Error: out of memory``).
The router's memory follows the size of the design rather than the work
left, so the stage needs the machine to itself, as the route stage does.

After the sign-off run the stage ran a third time on the same inputs, alone
with 14 threads.
Its incremental route reported 12,485 violations after round 0 and 335 after
round 1, at a peak of 48.8 GB (0.5 to 1 GB of it in swap), and then stopped
in round 2 at 193 violations on ``DRT-1231``: the scan input
``u_engine.u_quantizer.scale_setup[1][52]/SI`` had no access point left.
Its net was not among those that repair changed; a new or moved cell beside
it had taken the pin's access.
The stage now also routes again the nets of every cell within 1 um of a
changed cell (commit 6521c4e; 21,890 nets for 510 changed cells in a test on
the tree database, in 2 seconds).

Final stage and sign-off
------------------------

With no repaired database in time for the sign-off, the final stage of
commit c281a5a ran by hand on the route stage's database (``flow/final.tcl``
with ``DATABASE=build/route/route.odb``, 8 threads), and its GDS and picture
with the Makefile's commands.
It renamed the 1,132 scan-enable nets, and its SPEF read without a lost node.
``signoff run signoff/bvh.toml -j 12 --record`` then judged the layout in
/work/run010, where the lock is compared, from 21:19 to 22:02::

    SIGNOFF FAIL bvh (not signed off): 18 passed; failed: rtl, power, ir, drc, lvs, parasitics;
    open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the six failures is ``nothing fails under the pending row ...:
remove the row``: those checks pass, and their rows are gone from
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 008
     - Run 010
   * - routing
     - 18,166 router violations, 2,049 shorts
     - 1 (M6 metal spacing, ``clknet_1_1_0_clk_regs`` against the
       obstructions at (149.843, 112.208) um)
   * - drc, lvs
     - 19 rules fail; 692 shorts
     - pass
   * - parasitics, power, ir
     - 591 nets without parasitics; power and drop not run
     - pass; 87.3 mW at the workload's activity, drop 6.06 mV (0.87%)
       on VDD and 6.08 mV (0.87%) on VSS
   * - rtl
     - 613 registers differ
     - pass (1 of 77,787 compare points on 20,000 random cycles)
   * - setup at SS
     - -56.7 ps, 408 endpoints, -6.27 ns
     - -46.2 ps, 303 endpoints, -4.67 ns
   * - hold at SS / TT / FF
     - -44.5 / -53.5 / -61.9 ps, 725 endpoints at FF
     - -11.9 / -8.5 / -9.1 ps, 13 endpoints at FF
   * - slew over 320 ps, SS / TT / FF
     - 610 / 149 / 83 pins, worst 627 ps
     - 1,253 / 714 / 695 pins, worst 872 ps
   * - clk port registers from the mean, SS / TT / FF
     - 89.4 / 73 / 39 ps
     - 73.6 / 61.1 / within 58.8 ps
   * - clock slew at TT
     - 137 ps on 51 pins
     - 91.7 ps on 11 pins

Setup, hold and slew are those of the layout before its post-route repair.
The worst slews are the loads of ``place7588``, a BUFx5 from placement's
repair that drives 16 pins; the repair stage's ``repair_design`` fixed 389
such nets on its estimate.

The project's own checks on the final layout (run by hand with the
Makefile's commands): scan shift through all 16 chains passes (3,414
cycles), the four-state reset simulation passes, the floorplan check passes
(no shape in the keep-out), the Vt mix passes (RVT 32.9%, LVT 66.9%, SLVT
0.1%), and the clock arrival fails at 73.6 ps.
A CI dry run (``.ci/run`` in a clean clone of d6ca583 with an empty home and
``SIGNOFF_JOBS=6``) passed in 13.9 minutes beside the sign-off run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis, floorplan, grid
     - 8
     - 2.1, 0.3 and 2.0 min
   * - placement
     - 8
     - 40 min
   * - clock tree and repair
     - 8
     - 9 min
   * - global route and repair
     - 8
     - 12.7 min
   * - detailed route (second stage, 31 rounds, fill)
     - 14
     - 50 min
   * - final stage, GDS and picture
     - 8
     - 5.5 min
   * - sign-off command
     - 12 jobs
     - 43 min

From synthesis to the verdict, 2 hours 45 minutes without the repair stage.
The first route stage's 110 minutes, stopped in round 60, and the repair
stage's two tries come on top.

A fourth try with that change (14 threads, alone) legalized 425 changed
cells and routed 10,162 nets again, 10,161 of them on changed cells and their
neighbours.
The incremental route reported 26,265 violations after round 0 and 1,501
after round 1, and stopped in round 2 on ``DRT-1231`` once more, now on
``u_engine.u_collapse.context_children[1793]/D``.
Rerouting the neighbours' nets did not keep every pin's access, and the
repair stage still has to recover from the error itself: catch it, remove
the wires of the net that it names and route again.
That is the next change to the stage, and the level's setup, hold and slew
figures stay those of the unrepaired layout until it lands.

What failed or went unchecked
-----------------------------

- The post-route repair stage has not run to its end, so setup, hold and
  slew were judged on the routed layout before repair.
- The clock port skew (73.6 ps at SS) and the clock slew at TT (91.7 ps)
  stay open; the tree trials of this run made them worse.
- The leakage ECO did not run: it waits for a repaired database.
- The sign-off run judged a final stage started by hand on the route
  stage's database, not one that ``make`` built through the repair stage.
