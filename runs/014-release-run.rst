Run 014: release run with the threshold-only repair
===================================================

The machine was replaced again and the build folder lost.
The level was rebuilt from an empty build folder under /var/cache on commit
8efbb64 (the stages up to routing started on da9f727 and 4bd9d2f, which
differ from it only in files that those stages do not read):
``make synth NUM_THREADS=8``, ``make cts NUM_THREADS=8``,
``make route NUM_THREADS=8`` (14 router threads), then ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record``, which
ran the threshold-only repair (now the default, ``POST_ROUTE_REPAIR ?=
vt``), the final stage, the level's sign-off beside the own checks and the
leakage ECO, then the ECO's sign-off beside the views and their check.

Rebuild
-------

Every figure repeated runs 011 and 013: setup +10.8 ps after placement,
+1.4 ps after the tree and -41.8 ps at global route (no overflow); hold at
FF -11.4 ps after the tree and -5.1 ps at global route; one router
violation after round 30, the M6 spacing between ``clknet_1_1_0_clk_regs``
and the obstructions at (149.808, 112.192) um; 102,065 cells, 15,698 of
them buffers.

The threshold-only repair, with its result-writing procedures now shared
with the ECO in ``eco/swap.tcl``, gave the figures of run 013 to the last
digit: 782 LVT to SLVT, 52 RVT to LVT, 14 RVT to SLVT and 5 LVT to RVT
swaps, 18 cells held after a take-back; setup at SS -46.2 to +1.1 ps (TNS
0), hold at SS -12.7 to +1.0 ps, at TT -8.0 to -0.9 ps (1 endpoint), at FF
-9.9 to -6.3 ps (13 endpoints, TNS -29.6 ps); pins over the slew limit
1,318 to 1,161; RVT / LVT / SLVT 32.9 / 66.2 / 0.9%; leakage of the
standard cells 40.35 to 45.79 uW at FF and 757.21 to 808.14 uW at SS.
The final stage, which extracts the layout afresh, read the same setup and
hold, and the port registers of ``clk`` 73.6 ps from the mean at SS and
55.0 ps at FF (mean 343.7 ps at SS).

Tree stage: hold at FF on the port paths
----------------------------------------

The port paths into the ingest's ``pair`` registers, which miss hold at FF
after routing, were read on the tree stage's database with its own
parasitic estimate (a copy, in a session outside the flow): the worst hold
endpoints at FF there are the output FIFO's SRAM inputs (``wd_in[193]``
-11.4 ps), and ``bn_data[194]`` to ``u_ingest.pair[2]`` meets hold by
11.7 ps with one HB4 hold buffer. Its input delay counts from the reference
register ``u_engine.u_node_buffer.g_read[0].data[196]``, whose clock
arrives at 218.2 ps at FF, while the clock of ``u_ingest.pair[2]`` arrives
at 253.1 ps, 34.9 ps later. A port register clocked that far behind the
mean loses its hold margin as the routed clock moves, so these misses and
the port-register skew of ``bvh:clocks`` have one cause, the late branches
of the tree at the port registers; the hold repair alone does not remove it.

Sign-off of the level
---------------------

``make signoff`` started the level's sign-off (``signoff run
signoff/bvh.toml -j 8 --record``) at 21:45 on the repaired final
database. It ended in SIGNOFF OPEN after 93 minutes.
Sign-off measured what the flow's own timing had read:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 011 (route stage's database)
     - Run 014 (threshold-only repair)
   * - Setup at SS, WNS / TNS
     - -46.2 ps / -4.67 ns on 303 endpoints
     - +1.1 ps / 0
   * - Hold at TT / FF
     - -8.5 ps / -9.1 ps (13 endpoints at FF)
     - -1.4 ps (2 endpoints) / -5.6 ps (13 endpoints)
   * - Pins over the 0.32 ns slew limit at SS / TT / FF
     - 1,253 / 714 / 695
     - 1,058 / 645 / 676 (worst 0.859 ns at SS)
   * - Port registers of clk from the mean at SS / TT
     - 73.6 / 61.1 ps
     - 73.6 / 61.1 ps
   * - Clock slew at TT
     - 91.7 ps on 11 pins
     - 91.7 ps on 11 pins
   * - Router violations
     - 1
     - 1
   * - Static IR drop, VDD / VSS
     - 6.06 / 6.08 mV
     - 6.07 / 6.08 mV (0.87%)

Setup now meets at SS in both modes; the worst path (a collapse-unit
context register into ``g_context[1].u_context.read_pair[5]``) has 1.1 ps.
The hold misses at FF are scan paths between collapse-unit registers (the
worst ``context_children[4605]/QN`` to ``context_count[10]/SI``, -5.6 ps)
and the port paths from ``bn_data[198]``, ``bn_data[196]`` and
``scan_in[8]``; at TT two endpoints from ``scan_in[8]`` miss by 1.4 ps.
None has a cell that a threshold swap may slow: the scan paths run from a
register's output straight into the next register's scan input, and
registers keep their flavour.
DRC, LVS, equivalence, the ``rtl`` check, gate simulation, parasitics,
power, IR drop, placement, the grid, macros, constraints and crossings pass.
The worst setup and hold paths are in ``runs/014-paths.txt``.

The own checks passed for scan shift (16 chains, 3,414 cycles), the
four-state reset simulation, the floorplan (no shape in the keep-out,
54.39% utilization at the floorplan) and the Vt mix (RVT 32.9%, LVT 66.2%,
SLVT 0.9%); the clock arrival failed at 73.6 ps (mean 343.7 ps, within
400 ps).

Leakage ECO
-----------

``make eco`` (3 threads) ran beside the level's sign-off from 22:02 to
22:41 and ended in ``ECO PASS`` and ``VT PASS``. It read the repaired
final database, so its "before" column holds the repair's faster cells.

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own session)
     - Before
     - After
   * - Leakage at FF, standard cells / SRAMs
     - 45.79 / 902.3 uW
     - 27.46 / 902.3 uW (-40%)
   * - Leakage at SS, standard cells / SRAMs
     - 808.14 / 902.3 uW
     - 472.38 / 902.3 uW (-42%)
   * - RVT / LVT / SLVT
     - 32.9 / 66.2 / 0.9%
     - 84.0 / 15.3 / 0.7%
   * - Setup at SS
     - +1.1 ps, TNS 0
     - +1.2 ps, TNS 0
   * - Hold at SS / TT / FF
     - +1.0 / -0.9 / -6.3 ps
     - +1.0 / -0.9 / -6.3 ps
   * - Pins over the slew limit (any corner)
     - 1,161
     - 1,161

Swaps: 52,107 LVT to RVT, 71 SLVT to RVT and 96 SLVT to LVT; 11,962
candidates kept their flavour after a take-back.
Against the route stage's database (run 011's ECO: 24.19 uW at FF and
453.2 uW at SS) the delivered standard cells leak 3.27 uW (14%) more at FF
and 19.2 uW (4%) more at SS: the price of the repair's 848 faster cells.
``make eco-recover``, ``make eco-fault`` and the other fault targets were
not run in this run.

``signoff run signoff/bvh_eco.toml -j 6 --record`` judged the ECO's
database from 22:41 to 00:12 (90 minutes, its routing check last) and
ended::

    SIGNOFF OPEN bvh_eco (not signed off): 25 passed; open: routing, slack, clocks, electrical;
    not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed all 24 items (ports, logic, clock tree, placement,
pins, pin order, outline and every routed layer unchanged against the final
database). The four open classes carry the level's figures: setup +1.2 ps
at SS, hold -1.4 ps at TT on 2 endpoints and -5.6 ps at FF on 13, 1,058
pins over the slew limit at SS (worst 0.857 ns), the unchanged tree's port
skew and clock slew, and the M6 spacing violation.
Both runs renewed their rows of ``runs/signoff.csv``.
``make signoff`` ended at 00:12 with a failing status, as it must while
the clock arrival own check fails and both sign-offs stand open.

Hand-off views
--------------

``make check-views`` built the views from the ECO's database one session at
a time beside both sign-offs (2 threads each): the LEF and netlist in 31 s
(1.3 GB), the Liberty models with their SPEF in 337 s at SS and 426 s at FF
(2.6 GB), and the SDC of each mode in 266 s and 229 s (up to 3.6 GB).
The top of one instance passed at both corners with the figures of run 011:
setup 66.5 ps at ``bn_ready`` and 80.6 ps at ``axi_awready`` at SS, hold
18.3 ps at ``bn_data[198]`` at FF; mean arrival of ``clk`` 326.3 ps at SS
and 208.5 ps at FF.
``make check-views-fault`` was not run in this run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis, floorplan, grid
     - 8
     - 3, 3 and 4 min
   * - placement
     - 8
     - 62 min (22 in run 011)
   * - clock tree and repair
     - 8
     - 15 min
   * - global route
     - 8
     - 19 min
   * - detailed route (31 rounds, fill, extraction)
     - 14
     - 88 min, 79 in the router, 44.9 GB at its peak
   * - threshold-only repair
     - 8
     - 18 min
   * - final stage, GDS and picture
     - 8
     - 12 min
   * - level's sign-off, beside own checks and the ECO
     - 8 jobs
     - 93 min (own checks 16 min, then the ECO 39 min with 3 threads, GDS included)
   * - ECO's sign-off, beside the views and their check
     - 6 jobs
     - 91 min (views 22 min)

From synthesis to the level's verdict 5 hours 18 minutes (18:01 to 23:19); to the ECO's verdict
6 hours 11 minutes (18:01 to 00:12).
This machine is slower than run 011's: placement took 62 minutes against 22
with the same placement inputs and thread count, with nothing else running.

What stays open
---------------

- Hold at TT and FF (15 endpoints): the scan paths run from one register's
  output straight into the next one's scan input, and the port paths have
  only their input buffer, so each needs a delay cell and a route of its
  net. The tree stage's hold repair (10 ps margin at FF on placement
  parasitics) left them with positive slack there; a larger margin on the
  scan inputs and the port registers at the tree stage, or hold cells
  placed by the threshold-only repair with a route of those nets alone,
  are the next tries, and neither was run here.
- Slew: 1,058 pins at SS behind drivers that a faster flavour does not
  bring under 320 ps; they need upsizing or a buffer, and so a route.
- Clocks and routing: unchanged since run 011 (the tree, its port-register
  skew and clock slew in the AXI writer's corner, and the M6 spacing
  violation at the west edge of ``u_nb_t1_even``).
- Not run in this run: ``make eco-recover``, ``make eco-fault``,
  ``make check-views-fault`` and the other fault targets, and
  ``signoff run --release``, which allows no open item.
