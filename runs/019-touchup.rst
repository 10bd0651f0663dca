Run 019: touch-up on the setup round's routes
=============================================

Run 018 left three kinds of miss in sign-off's slack, clocks, electrical
and routing classes: one register clock pin at 60.554 ps of slew at TT
(limit 60), two data pins over the 320 ps slew limit, and two M4 spacing
violations against the keep-out's obstruction. This run mends them by ECO
on run 018's routed database, in a stage of its own after the setup round
(``make touchup``, ``flow/touchup.tcl``), and rebuilds the final stage on
its database. Every stage before it is run 018's, in the same build
folder (inputs unchanged).
Tools: OpenROAD 26Q2, signoff 1.6d, KLayout 0.30.8, on a machine of 15
cores and 47 GB (NUM_THREADS=8, 14 threads for the touch-up session and
the router).

Causes read on run 018's final database
---------------------------------------

- Clock-pin slew at TT: a session with the TT libraries on the final
  extraction (now ``flow/clock_slew_tt.tcl``) read the same 60.55 ps on
  ``axi_awaddr_reg[33]`` as sign-off, behind ``clkbuf_leaf_429_clk_regs``
  (BUFx10, SLVT), and 59.57 ps behind ``clkbuf_leaf_249_clk_regs``; every
  other register or clock-gate pin read under 59 ps. Both pins read
  74.4 ps at SS.
- Data slew: ``net7591`` runs from ``place7591`` (BUFx24, west of the
  node-buffer macro ``u_nb_t1_even``) to the long-wire buffer
  ``wire18632`` east of it, 55 um apart, and ``net18514`` from
  ``wire18517`` (BUFx24, east of it) to ``g_read[1].data[250]`` west of
  it, 65 um apart. Both were routed round the macros, 283 and 253 um of
  wire, since the upper layers over that macro are full
  (``doc/floorplan.rst``, Congestion): 401 and 344 ps at the far pin. The
  setup round had grown both drivers to BUFx24 and routed the nets again,
  and the global router took them round again.
- Keep-out: the two violations were at the input pins of ``wire18917``
  (BUFx2) and ``_086940_`` (NAND2x1), both 0.15 um from the keep-out's
  west edge at the end of nets that come round the keep-out from the
  east: M4 wire ends 0.061 um from the obstruction.

The stage (commits fbb509e and aafb5c0)
---------------------------------------

A session of its own (``flow/extract.tcl``) extracts the setup round's
database; a second (``flow/clock_slew_tt.tcl``) reads the clock-pin slew
at TT on that extraction and lists the clock nets at or over 59 ps; the
touch-up session then, on the same extraction:

- grows the driver of each listed net in its flavour until its worst pin
  at SS is under its SS slew times 57.5 ps over its TT slew (the wire's
  share does not change with the corner): ``clkbuf_leaf_429_clk_regs``
  BUFx10 to BUFx12f (74.4 to 67.5 ps at SS, target 70.6 ps) and
  ``clkbuf_leaf_249_clk_regs`` BUFx10 to BUFx12f (74.3 to 66.6 ps);
- for each net with a pin over the slew limit, grows its driver if it is a
  buffer below the largest, and if the net stays over 90% of the limit,
  inserts a buffer of the driver's cell halfway between the driver and
  the farthest load, which the legalizer takes to the nearest row:
  ``touchup_slew19197`` on ``net7591`` and ``touchup_slew19198`` on
  ``net18514`` (BUFx24), each beside the macro's west edge;
- repairs setup (sizing, margin 5 ps) and hold (hold buffers, margin 4 ps)
  as the setup round does: neither found an endpoint to repair;
- moves each cell of a net in the setup round's violation report that
  stands within 1 um of an obstruction out of that band, behind a
  placement blockage over the obstruction grown by 1 um for the legalizer
  alone: ``wire18917`` and ``_086940_`` moved about 0.9 um west;
- legalizes with every other cell locked (6 cells placed, at most
  12.2 um), removes the wires of the 13 nets of the grown, new and moved
  cells and of the violations' nets, and routes them globally.

The route follows as in the setup round (``flow/repair_route.tcl``, its
tries now one Makefile definition, ``ROUTE_TRIES``), then fill.

First try: the global route's layers
------------------------------------

The first try (commit fbb509e, from 03:52) let the incremental global route
choose the layers, on M2 to M7 for signals and M4 to M7 for clocks as in
the route stage. Its route ended with no violation (24.6 minutes in the
router, 45.5 GB at its peak), and its final stage read no pin over the slew
limit, but setup +8.0 ps at SS, hold at FF **-23.3 ps** (TNS -107.2 ps,
into ``fifo_wr_data`` registers, ``axi_awaddr_reg[35]`` and the FIFO macro
``u_fifo_2``) and the port registers 61.6 ps from the mean at SS and
69.5 ps at FF. The cause was in the new wires: the incremental global route
takes a leaf clock net as a signal net, and had routed
``clknet_leaf_429_clk_regs`` on M2 and M3 (run 018: 49 of its 66 um on
M6 and M7) and the branch net above it, ``net11753``, on M4 and M5 (run
018: 166 of 173 um on M6 and M7), so the leaf's registers and the FIFO
macro's clock pin took their clock later (the latest port register
13.5 ps later at SS). Commit
aafb5c0 routes the touch-up's nets globally on M6 and M7 alone.

Second try (commit aafb5c0)
---------------------------

``make touchup NUM_THREADS=8`` from 04:38: extraction 1 minute, the TT
session 1, the touch-up session 3 (the same changes as the first try),
the route 26 (22.1 minutes in the router, 45.3 GB at its peak, no
``DRT-1231`` stop) with **no violation**, the second route session and
fill 1: 32 minutes. The final stage (``make final``) took 7 minutes with
its GDS and picture.

The rerouted nets on the final database (DEF):

.. list-table::
   :header-rows: 1

   * - Net
     - Run 018
     - Run 019
   * - ``clknet_leaf_429_clk_regs``
     - 65.9 um, 49.4 on M6 and M7
     - 67.3 um, 52.2 on M6 and M7
   * - ``net11753`` (branch above it)
     - 173.0 um, 166.2 on M6 and M7
     - 172.3 um, 164.9 on M6 and M7
   * - ``net7591`` (driver to far load)
     - 283.0 um
     - 18.2 um to the new buffer, 93.5 um from it
   * - ``net18514`` (driver to far load)
     - 253.3 um
     - 91.9 um to the new buffer, 27.1 um from it

Final stage (its own reports, func, test controls at 0):

.. list-table::
   :header-rows: 1

   * - Figure (final stage's reports)
     - Run 018
     - Run 019
   * - Setup at SS, WNS / TNS
     - +7.6 ps / 0
     - +7.8 ps / 0
   * - Hold at SS / FF
     - +13.8 / +4.0 ps
     - +20.9 / +3.8 ps
   * - Pins over the slew limit at SS
     - 2 (worst 401.4 ps)
     - 0
   * - Router violations
     - 2 (M4 spacing to the keep-out's obstruction)
     - 0
   * - ``clk`` port registers from the mean, SS / FF
     - 48.5 / 47.5 ps
     - 48.7 / 47.8 ps
   * - Mean ``clk`` arrival at SS
     - 341.1 ps
     - 341.5 ps
   * - Worst register or clock-gate clock pin at TT (TT session)
     - 60.55 ps
     - 57.84 ps (``u_output_fifo.u_head_gate.u_icg_copy_34``)
   * - Cells / buffers
     - 102,740 / 16,373
     - 102,742 / 16,375
   * - Cell area
     - 17,320.9 um2
     - 17,321.9 um2
   * - RVT / LVT / SLVT
     - 32.6 / 66.7 / 0.8%
     - 32.6 / 66.7 / 0.8%

Sign-off
--------

``make signoff`` was started on the final database at 05:22. Its level
run was stopped 8 minutes in, since ``signoff/pending`` still held the six
rows of run 018 (a row under which nothing fails must go), and was started
again by hand at 05:30 with the same command (``signoff run
signoff/bvh.toml -j 8 --out build/signoff/bvh --record``) on the emptied
list. It ended after 44 minutes with **SIGNOFF PASS**: 28 checks, among
them lock, design, the bench and its goals, equivalence, ``rtl``, gate
simulation, LVS, DRC, parasitics, power, IR drop, routing (6 of 6 items),
clocks (16 of 16), electrical (13 of 13) and slack (36 of 36), in both
modes at SS, TT and FF. Its figures went into ``runs/signoff.csv``
(setup +7.842 ps, hold +3.763 ps, 87.26 mW, 992,096 um of wire).
The worst paths of sign-off's reports are in ``runs/019-paths.txt``.

Beside it the same ``make signoff`` ran the project's own checks on the
final layout, all passing: scan shift through all 16 chains (``SCAN PASS
16 chains, 3414 cycles``), the four-state reset simulation (``XCHECK
PASS``), the floorplan check (54.39%), the Vt mix (SLVT 0.8%) and the
clock arrival (port registers within 48.7 ps at SS and 47.8 ps at FF);
then the leakage ECO (``ECO PASS``, ``doc/eco.rst``) and the views with
their check (``VIEWS PASS`` at SS and FF).
The ECO's sign-off (``signoff/bvh_eco.toml``) had passed every check from
lock to IR drop, the frozen checks among them, when the machine was shut
down at about 06:30; its routing class, goals and record had not run, and
``signoff run --release`` on the level had just started. The build folder
did not survive the machine, so these runs were not finished on this
database: run 020 rebuilds the whole level from a clean checkout and
gives both sign-offs and the release runs.
