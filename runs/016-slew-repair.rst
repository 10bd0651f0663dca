Run 016: slew repair on a calibrated estimate, and the keep-out violation routed beside a clearance
===================================================================================================

The build folder of run 015 was copied, so every stage up to the
threshold-only repair stood as runs 014 and 015 built it (same inputs, same
hashes) and was not run again.
Commit 7a85a2d added the repair stage's slew step and made
``POST_ROUTE_REPAIR=slew`` the default: on the threshold-only repair's
database, the stage runs ``repair_design`` on an estimate calibrated to the
routed nets' detours, setup repair without new nets and the hold step of
run 015, and routes the route stage's one violation again beside a
clearance obstruction. Commit 0c835c8 changed the stage's global route
of the repaired nets (below). The run failed setup at its final stage and
was not signed off; run 015's database stays the delivered one, and the
commit that records this run sets ``POST_ROUTE_REPAIR`` back to ``hold``.
This is the fourth attempt at the slew class after routing (runs 010 and
011 repaired on the platform's estimate, runs 013 and 014 by threshold
swaps alone) and the third at the routing class (a full second route in
run 011, a reroute of the net in run 012).
Tools: OpenROAD 26Q2, signoff 1.6d, KLayout 0.30.8, on the machine of runs
014 and 015 (15 cores, 47 GB).

Why this attempt
----------------

Run 015 left 1,058 pins over the 320 ps slew limit at SS on 313 nets.
Two measurements on run 015's final database and SPEF, in sessions outside
the flow, decided the step:

- Every driver of those nets made as large as its family allows (303
  cells; wires and extraction unchanged) left 498 pins on 71 nets: 92
  scan registers of the node buffer's read data (SDFHx1 to SDFHx4) and
  most of the placement buffers came under the limit, so run 015's
  reading that larger drivers would not help was wrong for most nets. The
  71 left are driven by BUFx24 cells, among them the eight long-wire
  buffers of the ``test_mode`` nets to the clock gates' test enables
  (25 to 97 loads over 78 to 122 um), whose far loads read up to 804 ps
  with 20 to 40 ps at the driver: wire resistance, which only repeaters
  cure.
- ``repair_design -slew_margin 10`` finds the nets over the limit on the
  extracted wires, but sizes and buffers them on its own Steiner estimate.
  With the platform's wire resistance and capacitance it left 416 pins
  over the limit in its own view (266 buffers); with both doubled, for the
  median detour of 2.05 that run 015 measured on these nets, it left 16
  (774 buffers, 101 cells resized). Both views read the nets that repair
  makes on wire-load models (``EST-0027``), so they are optimistic; the
  doubled estimate is the one whose buffers stand at the spacing that a
  routed net needs.

The route stage's violation is an M6 via enclosure of
``clknet_1_1_0_clk_regs`` 0.069 um from the keep-out's obstruction at its
east edge (x = 149.808 um, y = 112.2 um). The router kept it through its
last 10 rounds, and a reroute of the net in run 012 put it back on the
same track. The stage now puts an M6 obstruction over the violation's box
grown by 0.25 um for the first route session alone, and removes the net's
wires, so that the router has to leave that place.

Repair stage
------------

- First try (``make repair NUM_THREADS=8`` at commit 7a85a2d, 14 threads for
  the stage, from 06:34): the repair session ran the steps below in 12
  minutes, and its incremental global route of the 1,673 changed nets
  (``global_route -end_incremental``) then ran for about 85 minutes in
  FastRoute's maze routing without a message. The session then stopped
  on a Tcl error at a line that an edit of ``flow/repair.tcl`` had moved
  while the session was still running it, so its outputs were
  discarded. A side session with the route
  stage's layers and capacity adjustments and ``-allow_congestion`` on
  the incremental route was stopped after about 35 minutes in the same
  place.
- Second try (commit 0c835c8, ``REPAIR_GLOBAL_ROUTE=full``): the same
  repair session, with 8 threads, from 07:57. After repair it runs the
  global router as the route stage does (M2 to M7, the same
  adjustments); on a routed database it takes only the nets without
  wires: 1,673 nets, no overflow, 5 minutes. The session took 13
  minutes. Its outputs were put in the stage's folder and the stage's
  two route sessions were run by hand with the Makefile's commands (14
  threads), and the stage's input stamp was renewed with ``make
  build/repair/inputs.sha256``.

What the repair session did (both tries gave the same counts):

- Slew step: 506 nets over the limit with 10% margin on the extracted
  wires; 101 cells resized and 774 buffers inserted on 502 nets.
- Setup step: 6 endpoints within the 5 ps margin on the session's
  estimate, 3 threshold swaps (WNS +2.3 to +5.6 ps on that estimate).
- Hold step: 63 endpoints below 4 ps of margin, 63 hold buffers.
- Legalization with the 101,963 unchanged cells locked: the 939 new or
  resized cells moved 4,473 um in all, at most 24.2 um.
- 1,673 nets lost their wires.

Route: the first session removed the wires of ``clknet_1_1_0_clk_regs``
and put an M6 obstruction at (149.558, 111.942) to (150.127, 112.474) um
for its run. Violations by round: 12,821, 612, 245, 40, 31, 31, 4, 2, 2,
2 and none after round 10, with no DRT-1231; 47 minutes in the router,
45.6 GB at its peak (46.7 GB for the whole session). The second session
found no violation left and placed fill. The route took 54 minutes.

Final stage (10 minutes with the GDS and the picture), on its own
extraction:

.. list-table::
   :header-rows: 1

   * - Figure (final stage's reports)
     - Run 015
     - Run 016
   * - Setup at SS, WNS / TNS
     - +0.7 ps / 0
     - -164.0 ps / -19.98 ns (192 endpoints)
   * - Hold at SS / FF
     - +20.0 / +4.1 ps
     - +20.3 / -4.1 ps
   * - Pins over the slew limit, any corner
     - 1,161
     - 57
   * - Router violations
     - 1
     - 0
   * - ``clk`` port registers from the mean, SS / FF
     - 73.4 / 54.9 ps
     - 75.9 / 56.4 ps
   * - Cells / buffers
     - 102,128 / 15,761
     - 102,902 / 16,535

The slew step did what it was set to do, and the clearance obstruction
removed the route stage's violation. Setup did not hold: 688 of the 774
new buffers are BUFx2 long-wire buffers (the smallest buffer that the
stage may use), and the worst path at SS runs from the node buffer's
read register ``g_read[1].data[382]`` through ``place8367`` and two of
them in a row, ``wire19037`` (47.9 fF, 79 ps, 317 ps of slew) and
``wire19036`` (23.7 fF, 258 ps), into ``context_parent[124]``
(-164.0 ps). The resizer sized them with no wire on their nets
(``EST-0027``), so they are right for slew in its view and far too weak
for the routed wires; the setup step saw the same view and found
nothing to do. Hold at FF fell to -4.1 ps on a scan path out of
``context_children[4603]``, a register that the slew step made larger.

Sign-off of the level
---------------------

Not run. The final stage's setup at -164.0 ps cannot pass, and the
sign-off takes about 95 minutes; the run's routed database is kept in
the build folder for the next attempt.

Sessions outside the flow
-------------------------

Setup by sizing on run 016's own routes: on its final database and SPEF,
``repair_timing -setup -sequence "sizeup,vt_swap,swap" -setup_margin 5``
(with ``global_route -start_incremental`` first) found 193 endpoints and
resized 41 cells (36 larger, 5 threshold swaps) and swapped the pins of 2,
taking setup at SS from -164.0 ps to +7.5 ps, TNS 0, on that extraction;
hold at FF stayed at -4.1 ps, since no hold step ran. Commit 9b5087a made
this a stage (``make repair-setup``: extraction of the repair stage's
routed database in a session of its own, then ``flow/repair.tcl`` with the
setup and hold steps). Its run from 09:45 extracted the database, found
the same 193 endpoints, and stopped with a segmentation fault in the
global router's callback of the first resize (``GlobalRouter::addDirtyNet``
from ``dbInst::swapMaster``), because with ``REPAIR_GLOBAL_ROUTE=full`` the
repair session starts no incremental global route before it resizes; the
side session above first crashed the same way. The stage was taken out
again (the commit after it), and nothing of it was routed.

A threshold swap of clock buffers, on run 015's final database and
extraction (its wires unchanged, since the flavours share one layout):
the 119 port registers more than 45 ps from the mean at SS or FF were
traced up the register tree, and the buffers on their paths made SLVT
at their size, smallest subtrees first. Each line is measured at SS and
FF:

.. list-table::
   :header-rows: 1

   * - Buffers made SLVT
     - Latest port register from the mean
     - Over 58.8 ps
     - Setup at SS
     - Hold at FF
   * - none
     - 73.4 ps
     - 69
     - +0.7 ps
     - +4.1 ps
   * - 11 leaf buffers (up to 30 sinks)
     - 61.5 ps
     - 5
     - +0.7 ps
     - +4.1 ps
   * - and 1 more (up to 100 sinks: ``clkbuf_5_19_0``)
     - 61.6 ps
     - 5
     - +0.7 ps
     - +4.1 ps
   * - and 2 more (up to 300 sinks: ``clkbuf_5_7_0``, ``clkbuf_5_17_0``)
     - 56.4 ps
     - 0
     - -3.6 ps
     - +4.1 ps
   * - and 3 more (up to 1,000 sinks)
     - 46.8 ps
     - 0
     - -9.5 ps
     - +4.1 ps

With 14 buffers swapped the port registers meet 58.8 ps at SS and FF with
no wire changed, at the cost of 3.6 ps of setup that a threshold swap on
the data path can return. TT was not measured, and the clock slew of
91.7 ps at TT is a wire of 127 um that a faster flavour does not cure.
What stays open
---------------

- The delivered database stays run 015's, with its open classes
  (routing, electrical, clocks); ``POST_ROUTE_REPAIR`` is ``hold`` again,
  and ``POST_ROUTE_REPAIR=slew`` keeps this run's stage.
- The next attempt at slew keeps the calibrated estimate and the full
  global route, and sizes the new buffers on the routed wires before
  sign-off: the setup round of commit 9b5087a with an incremental global
  route started before its resizes (or the full global route's callbacks
  set up otherwise), on this run's routed database, which the build
  folder keeps, then a route of the resized cells' nets.
- Routing: the clearance obstruction is ready for the hold repair as
  well (``make repair POST_ROUTE_REPAIR=hold REPAIR_CLEARANCE=0.25``),
  which was not run.
- Clocks: the SLVT swap of the port registers' clock buffers belongs in
  the threshold-only repair, ahead of the hold repair; it was not put in
  the flow.
