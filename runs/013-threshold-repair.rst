Run 013: rebuild on a new machine and a threshold-only post-route repair
=======================================================================

The machine was replaced and the build folder lost, so commit 7d69f94
rebuilt the level with ``make route NUM_THREADS=8`` (14 router threads) in
a fresh build folder under /var/cache, from 12:07.
Then commit 9c8eac6 ran the new stage ``make repair-vt NUM_THREADS=8`` on
the routed database, and ``make final POST_ROUTE_REPAIR=0`` and
``POST_ROUTE_REPAIR=vt`` built a final database from each.

Rebuild
-------

Every figure repeated run 011: setup +10.8 ps after placement, +1.4 ps after
the tree and -41.8 ps at global route, hold -11.4 ps and -5.1 ps at FF after
the tree and at global route, one router violation left after round 30
(the M6 spacing between ``clknet_1_1_0_clk_regs`` and the obstructions at
(149.808, 112.192) um), and on the final database setup -46.2 ps, TNS
-4.67 ns, hold -12.7 ps at SS and -9.9 ps at FF, 102,065 cells, 15,698
buffers, port registers of ``clk`` 73.6 ps from the mean at SS.
This machine ran slower than run 011's: placement took 34 minutes (22),
the tree 18 (11), global route 14 (9) and detailed route 88 (43), of
which 81 in the router, 19 of them in round 0; the router peaked at
45.0 GB.

Threshold-only repair
---------------------

Runs 010 to 012 showed that every post-route repair which changed wires
lost more slack in the route after it than it won: a full second route gave
every critical net a new route (runs/011), and an incremental one after
clock-buffer changes moved the tree (runs/012).
The new stage (``flow/repair_vt.tcl``) therefore changes cells only between
the three threshold flavours, which share one layout, so no cell moves, no
pin shape changes and no wire is routed again; the route stage's extraction
stays exact and the stage's own timing is the final timing.
It uses the leakage ECO's procedures (now ``eco/swap.tcl``): after each
round every setup, hold and electrical check at SS, TT and FF runs, and the
swaps around any endpoint or pin that got worse are taken back.
Registers, clock gates and clock buffers keep their flavour, so the tree
stays as built.

- Setup, one round: each cell on the worst path of every endpoint below
  0 ps at SS one flavour faster; 570 swapped, 8 taken back around one hold
  endpoint at FF and 16 slew pins, 562 kept. Setup at SS -46.2 to +0.6 ps.
- Slew, two rounds: the drivers of pins over the slew limit one flavour
  faster; 286 and 14 swaps kept. Setup +1.1 ps.
- Hold, one round: cells on the worst hold paths with at least 25 ps of
  setup slack one flavour slower; 5 swapped (LVT to RVT). Hold at FF -9.9 to
  -6.3 ps.

The stage took 16 minutes (4.4 of them reading the design, 4.2 for the
figures after), 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure (the stage's own timing, route stage's SPEF)
     - Before
     - After
   * - Setup at SS, WNS / TNS / endpoints
     - -46.2 ps / -4.67 ns / 303
     - +1.1 ps / 0 / 0
   * - Hold at SS / TT / FF, WNS
     - -12.7 / -8.0 / -9.9 ps
     - +1.0 / -0.9 / -6.3 ps
   * - Hold endpoints below 0 at SS / TT / FF
     - 3 / 4 / 13
     - 0 / 1 / 13
   * - Pins over the slew limit (any corner)
     - 1,318
     - 1,161
   * - RVT / LVT / SLVT
     - 32.9 / 66.9 / 0.1%
     - 32.9 / 66.2 / 0.9%
   * - Leakage of the standard cells at FF / SS
     - 40.35 / 757.21 uW
     - 45.79 / 808.14 uW
   * - Swaps
     -
     - LVT to SLVT 782, RVT to LVT 52, RVT to SLVT 14, LVT to RVT 5; 18
       held after a take-back

The final stage on the repaired database (``make final
POST_ROUTE_REPAIR=vt``, which extracts the layout anew) read the same:
setup +1.1 ps at SS with TNS 0, hold +1.0 ps at SS and -6.3 ps at FF (TNS
-29.6 ps), port registers of ``clk`` 73.6 ps from the mean at SS and
55.0 ps at FF, as before.

What stays open
---------------

- Hold at FF: 13 endpoints from ``scan_in[8]`` and ``bn_data`` still miss
  by up to 6.3 ps; the few cells on those paths with setup room are already
  RVT, so a threshold swap cannot close them, and a delay buffer means an
  incremental route, which runs 010 to 012 did not keep clean.
- Slew: 1,161 pins are still over 320 ps, most behind drivers that a
  faster flavour does not bring under the limit (the worst, the loads of
  ``place7588``, needs a larger driver or a buffer).
- Clocks and routing are untouched by this stage.
- Sign-off was not run on this database in this run; the figures above are
  OpenROAD's, which equalled sign-off's on the unrepaired database in runs
  010 and 011 (-46.2 ps at SS).
- The default flow still builds the final database from the route stage's
  (``POST_ROUTE_REPAIR ?= 0``) until ``make signoff`` has judged the
  repaired one.
- The leakage ECO's script (``eco/vt_swap.tcl``) now takes its procedures
  from ``eco/swap.tcl``, unchanged in logic; ``make eco`` was not run after
  that change in this run, nor were the views, the ECO's sign-off or the
  duplicate result-writing lines of ``flow/repair_vt.tcl`` and
  ``eco/vt_swap.tcl`` merged.
