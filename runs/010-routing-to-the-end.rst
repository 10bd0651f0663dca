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
