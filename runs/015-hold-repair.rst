Run 015: hold repair with an incremental route on the threshold-only repair's database
=======================================================================================

The build folder of run 014 was kept, so every stage up to the
threshold-only repair stood as run 014 built it (same inputs, same hashes)
and was not run again.
Commit a8e86e0 added the repair stage's hold step alone on that database
(``POST_ROUTE_REPAIR=hold``, now the default), and ``make repair
POST_ROUTE_REPAIR=hold NUM_THREADS=8`` (14 threads for the repair and the
router) ran it from 00:58; ``make signoff NUM_THREADS=8`` then built the
final database, the level's sign-off beside the own checks and the leakage
ECO, and the ECO's sign-off beside the views and their check.
This is the fourth attempt at hold after routing, and the first that routes
only the nets of the hold repair.
Tools: OpenROAD 26Q2, signoff 1.6d, KLayout 0.30.8, on the machine of run
014 (15 cores, 47 GB).

Why this attempt
----------------

Run 014 left 13 endpoints at FF and 2 at TT missing hold by up to 5.6 ps,
none with a cell that a threshold swap may slow (runs/014).
The three earlier repairs that added cells lost slack in the route after
them: full second routes gave every critical net a new route (runs/011),
and an incremental route after clock-buffer changes moved the tree
(runs/012). Neither cause applies to hold buffers alone on data nets:
they touch no clock net (one gated-clock leaf net is routed again below,
for another reason), and the nets that a hold buffer splits are short
and have setup room. So the stage

- reads the threshold-only repair's database and the route stage's SPEF,
  which still holds for it (a swap moves no wire);
- runs ``repair_timing -hold -hold_margin 4`` alone at SS and FF, with the
  HB hold cells freed and with no slew, setup or clock step;
- legalizes with the 102,065 placed cells locked, so only the new buffers
  move;
- removes the wires of the nets whose pins changed and routes them again
  on incremental global-route guides;
- leaves the route stage's one violation (the M6 spacing of
  ``clknet_1_1_0_clk_regs`` at the keep-out's east edge) as routed, since
  rerouting that clock net in run 012 kept the violation and would move
  the tree near its root;
- starts the route with the wires of the nets on
  ``u_engine.u_quantizer.scale_setup[1][52]`` removed, the pin at which the
  incremental routes of runs 010 and 012 stopped with DRT-1231
  (``flow/repair_access_pins.txt``); one of them is that register's clock,
  the gated leaf net ``g_scale_gate[0].u_scale_gate.gated_clk_copy_11``.

Repair stage
------------

- Hold: 63 endpoints below the 4 ps margin at SS or FF (the stage times
  both modes at once, with ``scan_en`` and ``test_mode`` free, and read
  -12.9 ps at FF before); 63 hold buffers, worst hold +4.1 ps at FF on the
  stage's estimate; no cell resized.
- Legalization: the 63 buffers moved at most 0.9 um (12.6 um in all); no
  other cell moved.
- 126 nets lost their wires and were routed again, with the 5 nets of the
  DRT-1231 pin's cell.
- Route: 135 violations after round 0 (17 minutes), 38 after rounds 1 and
  2, then 1 from round 3 to round 30, the route stage's M6 violation; no
  DRT-1231. 41 minutes in the router, 14 threads, peak 46.2 GB of the
  machine's 47, so nothing may run beside it.
- The session for the violations left kept ``clknet_1_1_0_clk_regs`` as
  routed (its violation is in the route stage's report), routed nothing
  and placed fill.

The stage took 60 minutes (repair session 7, route session 49, violations
and fill session 2).
The final stage (24 minutes, then 9 for the GDS and the picture) read
setup +0.7 ps at SS, hold +20.0 ps at SS and +4.1 ps at FF, 102,128 cells,
15,761 of them buffers, and the port registers of ``clk`` 73.4 ps from the
mean at SS.

Sign-off of the level
---------------------

``signoff run signoff/bvh.toml -j 8`` on the final database, from 02:32.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 014 (threshold-only repair)
     - Run 015 (hold repair on it)
   * - Setup at SS, WNS / TNS, func and shift
     - +1.1 ps / 0
     - +0.7 ps / 0
   * - Hold at SS / TT / FF, func and shift
     - (met) / -1.4 ps (2 endpoints) / -5.6 ps (13 endpoints)
     - +20.0 / +12.9 / +4.1 ps
   * - Pins over the 0.32 ns slew limit at SS / TT / FF
     - 1,058 / 645 / 676
     - 1,058 / 645 / 676 (worst 0.859 ns)
   * - Router violations
     - 1
     - 1 (the same)
   * - Cells / buffers
     - 102,065 / 15,698
     - 102,128 / 15,761

Every timing item of the slack class passed, in both modes at SS, TT and
FF; the class ended FAIL only on its pending row (``nothing fails under
the pending row bvh:slack: remove the row``), which this run's commit
removes, with ``bvh_eco:slack``.
The worst setup path is run 014's (``context_children[2794]`` into
``g_context[1].u_context.read_pair[5]``, +0.7 ps); the worst hold path at
FF is a scan path in the ingest's surface-area pipeline
(``payload_stage[8][65]/QN`` to ``payload_stage[8][141]/SI``, +4.1 ps), at
the repair's margin. Both are in ``runs/015-paths.txt``.

The run ended after 93 minutes (its routing check last)::

    SIGNOFF FAIL bvh (not signed off): 25 passed; failed: slack; open: routing, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

The one failed item is the stale pending row of the slack class. With the
rows ``bvh:slack`` and ``bvh_eco:slack`` removed from ``signoff/pending``,
``signoff run signoff/bvh.toml --only slack -j 6`` on the same database
(24 minutes) gave ``PASS slack 36 of 36 items passed``.
The other classes read as in run 014: routing (the one M6 violation),
electrical (1,058 pins over the slew limit at SS, 645 at TT, 676 at FF,
worst 0.859 ns) and clocks (port registers of ``clk`` up to 73.5 ps from
the mean at SS, 69 of 904 over 58.8 ps, and 60.9 ps at TT, 4 over; clock
slew 91.7 ps at TT on 11 pins). DRC, LVS, equivalence, the ``rtl`` check,
gate simulation, parasitics, power (87.35 mW), IR drop (6.07 and 6.08 mV,
0.87%), placement, the grid, macros, constraints, crossings and the record
check (all 20 figures within 2% of run 014's ``runs/signoff.csv``) pass.

Own checks: scan shift through all 16 chains (3,414 cycles), the
four-state reset simulation, the floorplan check (54.39% at the floorplan,
no shape in the keep-out) and the Vt mix (RVT 32.9%, LVT 66.2%, SLVT 0.9%)
pass; the clock arrival fails at 73.4 ps against 58.8 ps.

Leakage ECO
-----------

``make eco`` (3 threads) read the new final database and ended in
``ECO PASS`` and ``VT PASS``:

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own session)
     - Before
     - After
   * - Leakage at FF, standard cells / SRAMs
     - 45.79 / 902.3 uW
     - 27.61 / 902.3 uW (-40%)
   * - Leakage at SS, standard cells / SRAMs
     - 808.15 / 902.3 uW
     - 474.57 / 902.3 uW (-41%)
   * - RVT / LVT / SLVT
     - 32.9 / 66.2 / 0.9%
     - 83.9 / 15.4 / 0.7%
   * - Setup at SS
     - +0.7 ps, TNS 0
     - +0.8 ps, TNS 0
   * - Hold at SS / TT / FF
     - +20.0 / +12.9 / +4.1 ps
     - +20.0 / +13.5 / +4.1 ps
   * - Pins over the slew limit (any corner)
     - 1,161
     - 1,161

Swaps: 51,937 LVT to RVT, 71 SLVT to RVT and 86 SLVT to LVT; 12,105
candidates kept their flavour after a take-back.

``signoff run signoff/bvh_eco.toml -j 6`` judged the ECO's database from
03:18 to 04:57 (99 minutes, its routing check last) and ended::

    SIGNOFF OPEN bvh_eco (not signed off): 27 passed; open: routing, clocks, electrical;
    not applicable: antenna, rebuilt, levels, faults

Setup and hold pass in both modes at every corner (setup +0.8 ps at SS,
hold +20.0, +13.5 and +4.1 ps at SS, TT and FF), the frozen check passes
all 24 items, and the open classes carry the level's figures (1,058 pins
over the slew limit at SS, worst 0.857 ns; the unchanged tree's port skew
and clock slew; the M6 violation). The record check passed against run
014's figures.
``make signoff`` ended at 04:57 with a failing status (2 hours 59 minutes
after it started), as it must while the clock arrival own check fails and
both sign-offs stand open.

OpenROAD's own power recovery (``make eco-recover``, 2 threads, 46 minutes
beside the sign-offs) on the same final database and SPEF resized 9,834
cells: 1,147 LVT and 18 SLVT cells to RVT, 7,940 to another size or
function and 729 to another width, which would need placement and routing
again. It saved 4.7% of the standard cells' leakage at FF (45.79 to
43.64 uW) and 4.6% at SS (808.15 to 771.24 uW), against the swap's 40%
and 41%, and left setup at SS at -8.6 ps on 20 endpoints, hold at FF at
-1.6 ps and 5,575 pins over the slew limit; so the swap by slack is kept.

Hand-off views
--------------

``make check-views`` built the views from the ECO's database beside both
sign-offs (2 threads each): the LEF and netlist in 25 s (1.3 GB), the
Liberty models with their SPEF in 280 s at SS and 296 s at FF (2.6 GB),
and the SDC of each mode in 260 s and 242 s (up to 3.5 GB).
The top of one instance passed at both corners: setup 66.7 ps at
``bn_ready`` and 81.6 ps at ``axi_awready`` at SS; hold 40.2 ps at
``bn_data[61]`` and 57.9 ps at ``axi_awready`` at FF (18.3 ps at
``bn_data[198]`` in run 014, whose path now has a hold buffer).

A slew step tried on the side
-----------------------------

In a session outside the flow, the same stage with ``REPAIR_STEPS="design
hold"`` on the same database found 424 nets over the slew limit (5%
margin) on the extracted wires and changed 423 of them (82 cells resized,
196 buffers). It warned ``EST-0027 no estimated parasitics. Using wire
load models`` for the nets it made: with the route stage's SPEF loaded,
the new nets carry no wire until routed, so its own figures after repair
are optimistic, which is how the full reroutes of runs 010 and 011 came
back with 1,391 and 943 pins over the limit. The session was stopped
before its route, since the router needs the machine to itself and the
sign-off was running; it decides nothing and changed no file of the
project.

What stays open
---------------

- Slew: 1,058 pins at SS on 313 nets, the same as in run 014, whose final
  database they were read on (a session outside the flow, loading the
  final stage's SPEF at SS, TT and FF). The drivers' own output slew is
  small (a BUFx6f reads 21 ps) and the slew grows along long wires (the
  same net reads 456 ps at its far load after 151 ps of wire delay).
  156 of the nets are placement repair buffers (BUFx2 and BUFx3) driving a
  single load 65 to 135 um away (median 115 um), 32 more are such buffers
  (BUFx2 to BUFx6f) driving 11 to 26 loads over 70 to 164 um, 8 are
  long-wire buffers (BUFx24) driving 25 to 97 loads over 78 to 122 um, 92
  are registers driving 1 to 11 loads over 23 to 74 um, and 25 are other
  gates. Their routed wires, read from run 015's final DEF (a script
  outside the flow), are 2.05 times their pins' half-perimeter (median;
  1.87 to 2.39 between the quartiles), and every one of the 174 nets of
  one load is over 1.5 times (median 1.94, up to 4.73); 57% of the length
  lies on M4 and M5. For example ``net8678``, from ``place8678`` at
  (68.8, 88.6) um in the channel between ``u_nb_t0_even`` and
  ``u_nb_t0_odd`` to a NAND at
  (170.9, 83.2) um, is 107 um apart and 207 um long, 95 um of it vertical
  on M5 and M7. So the misses go with detoured long nets more than with weak
  drivers: a larger driver
  does not help them, while repeaters made at placement with a wire-length
  limit, or a global route that keeps these nets straight, would; both
  belong to stages before routing. Whether the long nets that meet the
  limit detour as much was not measured.
- Clocks and routing: unchanged (the tree, its port-register skew at
  73.4 ps and clock slew of 91.7 ps at TT, and the M6 spacing violation).
- Not run: ``make eco-footprints-fault`` and the fault targets of the
  earlier stages, and ``signoff run --release``, which allows no open item.

Fault targets and CI
--------------------

After the sign-offs, on run 015's databases: ``make check-views-fault``
failed the check on the copy of the views whose SS model has ``bn_ready``
3 ns late, with that one port named (``FAIL bn setup: bn_ready -2002.7 ps``,
``VIEWS FAIL ss: 1 failures``), and ``make eco-fault NUM_THREADS=3`` made
the copy of the ECO without take-backs end in ECO FAIL with 4,572 endpoints
below the margin at SS; both targets therefore passed.
``.ci/run`` on a clean clone of commit 7adcdff with an empty home passed in
29.2 minutes, beside the ECO fault target.

