Run 012: post-route repair with clock buffer changes and an incremental route
=============================================================================

The repair stage of commit fe2e37f ran on run 011's routed database (a copy
of run 011's build folder, so every earlier stage was kept), with
``make repair POST_ROUTE_REPAIR=1 NUM_THREADS=8``, 14 threads for the router.
Commit ed72d58 then built the final database from the repaired one.
It is the fourth attempt at the post-route repair (runs 010 and 011 hold the
first three), and the first with a clock step.

What the stage did
------------------

- Clock step, up to eight rounds measured at SS and FF: the leaf buffers of
  port registers more than 50.8 ps after the mean arrival, and the drivers of
  clock sinks with more than 62 ps of slew at SS, got the next larger buffer
  (BUFx4 to BUFx24) in SLVT; past BUFx16f the nearest buffer above that was
  not yet SLVT was swapped to SLVT at its size.
  Round 8 measured best and was kept: about 28 buffer changes, among them
  ``clkbuf_5_23_0_clk_regs`` to BUFx24 SLVT, leaves 419 to 431 to BUFx10 to
  BUFx24 SLVT, and ``clkbuf_5_7_0``, ``clkbuf_3_1_0`` and ``clkbuf_2_0_0``
  to SLVT.
- ``repair_design -slew_margin 5 -cap_margin 5``: 448 nets over the slew
  limit, 93 cells resized, 261 buffers.
- ``repair_timing -setup -sequence "vt_swap,sizeup,swap"``: 307 endpoints,
  -68.3 ps to +5.3 ps on the stage's estimate, 77 cells changed (9 larger,
  68 threshold swaps), no new net.
- ``repair_timing -hold`` with the HB cells freed: 62 buffers.
- Legalization with the 101,940 cells of unchanged footprint locked; 1,044
  nets lost their wires, 448 cells were new or of another footprint.

The stage's own estimate (extracted wires for untouched nets, the
platform's wire model for the rest) before the route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 routed database
     - Run 012 estimate after repair
     - Run 012 final database
   * - Setup WNS at SS
     - -46.2 ps
     - +5.3 ps
     - -180.7 ps (TNS -35.76 ns)
   * - Hold WNS at SS / FF
     - -11.9 / -9.1 ps
     - +14.1 / +4.1 ps
     - +6.9 / -60.3 ps (FF TNS -4.23 ns)
   * - clk port registers, latest from the mean, SS / FF
     - 73.6 ps / within 58.8 ps
     - 48.9 / 53.6 ps
     - 88.1 / 96.5 ps
   * - Pins over the slew limit at SS
     - 1,253
     - 357
     - not read (sign-off not run)
   * - Cells / buffers
     - 101,940 placed before repair
     - 
     - 102,388 / 16,021

Routes
------

- Route try 1 (incremental, changed nets only): 14,921 violations after
  round 0, 394 after round 1; it stopped in round 2 on DRT-1231 at
  ``u_engine.u_quantizer.scale_setup[1][52]/SI``, the same pin as run 010's.
- Try 2, with the wires of the five nets on that pin's cell removed as well:
  converged to 1 violation in 29 minutes, 45.9 GB at its peak.
  The stage's retry on DRT-1231 thus works.
- The session that routes the nets of the violations left ran 23 minutes and
  kept the one violation: M6 spacing between ``clknet_1_1_0_clk_regs`` and
  the keep-out's obstruction at (149.808, 111.87) um, the violation of runs
  010 and 011.

The stage took about 1 hour 40 minutes in all.

Result and decision
-------------------

The final database was much worse than the routed one it came from:
setup -180.7 ps against -46.2 ps, hold at FF -60.3 ps against -9.1 ps, and
the latest port register 88.1 ps after the mean at SS against 73.6 ps.
Its threshold mix was 32.9% RVT, 66.9% LVT and 0.2% SLVT.
The clock changes moved the tree most: the clock nets of every resized
buffer lost their wires and were routed again, and the buffers of other
footprints were legalized to new places, so the arrivals that the step had
measured on the platform's wire model did not hold once routed; the worse
hold at FF and the later port registers both point at the tree.
The paths of the final database were not read further before the machine
was replaced and the build folder lost; so the share of the setup loss that
comes from the tree, against the rerouted data nets, is not measured here.

The default was set back to the route stage's database
(``POST_ROUTE_REPAIR ?= 0``), and the clock step is now off unless
``REPAIR_CLOCK=1``.
Sign-off was not run on this database.
