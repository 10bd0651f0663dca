Run 022: touch-up on the threshold-only repair, and a last touch-up
===================================================================

Run 021 rebuilt the level with the reset mend (RTL of commit 5b198a2) and
ended with a second threshold-only repair on the repair stage's routes,
which left sign-off's slack, electrical, clocks and routing classes open
(setup at SS -60.3 ps, 33 pins over the slew limit, one clock net at
65.37 ps at TT, 4 router violations at the keep-out). This run mends them by
ECO on run 021's routed database, in the same build folder (a clean clone
of 8d3168c, every stage up to ``make repair-vt-last`` is run 021's, inputs
unchanged), with two stages that route only the nets they change: the
touch-up of run 019 on the second threshold-only repair's database
(``POST_ROUTE_REPAIR=slew-vt-touchup``, commits adf5bc8, b0249bf, 9efc78f),
then the touch-up once more on its own routes with clearance strips at the
keep-out (``make touchup-last``, commits a42a622 and 8aeea85).
Tools: OpenROAD 26Q2, signoff 1.6d, KLayout 0.30.8, on a machine of 15
cores (Intel Xeon at 2.6 GHz) and 47 GB, NUM_THREADS=8 and 14 threads for
the router.

Causes read on run 021's layout
-------------------------------

- Setup at SS: the worst paths start at ``u_node_buffer.g_read[1]`` and
  pass two BUFx2 long-wire buffers of the repair stage's slew step
  (``wire17858`` driving 50 fF at 212 ps of slew, then ``wire17857``, 258 ps
  of delay), sized on nets that had no wire yet.
- Slew: the 33 pins are at the ends of 32 nets driven by such BUFx2 (and
  two BUFx3) buffers, 59 to 71 um from their far loads.
- Clock-pin slew at TT: ``clknet_leaf_364_clk_regs`` is driven by a BUFx24,
  the largest buffer, and carries the clock pins of both node-buffer macros
  of one pair (25 fF each) and 16 registers; ``nb_wr_index[7]`` at the end
  of the wire towards the west macro read 65.37 ps at TT and 75.5 ps at SS.
  The touch-up of run 019 grows such a driver, and stopped here with an
  error, since this one cannot grow.
- Router violations: wire and via ends 0.061 um from the keep-out's
  obstruction, two on M4 and one on M6 at its west edge and one on M6 at its
  east edge.

Touch-up on the second threshold-only repair
--------------------------------------------

``make touchup POST_ROUTE_REPAIR=slew-vt-touchup`` reads
``build/repair_vt_last/repair_vt.odb``, with the repair stage's router
violations as the list to move away from, and its route now sets the
repair stage's clearance obstructions (0.25 um) at those violations.
A clock net whose driver cannot grow is now split (commit 9efc78f): its pins
at or over 95% of the SS target move to a copy of the driver, fed by the
same input net. Times: extraction 1 min, TT session 1, touch-up session 3,
route 32 (27 in the router, 46.4 GB at its peak), second session 1.

- Clock: ``clknet_leaf_364_clk_regs`` split, 5 pins at or over 63.13 ps at
  SS moved to ``clkbuf_leaf_364_clk_regs_split`` (BUFx24), 11 pins stay.
- Slew: 32 nets over the limit; 32 drivers grown (BUFx2 and BUFx3 to BUFx6f
  up to BUFx24) and 18 buffers inserted halfway on the nets still over 90%
  of the limit.
- Setup repair found no endpoint on its estimate; hold repair inserted 8
  buffers.
- Keep-out: 5 cells of the 4 violations' nets within 1 um of the
  obstruction moved out of that band, among them three clock buffers
  (``clkbuf_6_18_0_clk`` 1.4 um, ``clkbuf_leaf_230_clk`` 1.4 um,
  ``clkbuf_leaf_224_clk`` 0.8 um).
- 64 cells grown, new or moved; 114 nets routed again. The estimate after
  the global route read setup +5.1 ps at SS and hold +4.4 ps at FF.

Its final stage (``make final``, 7 min) read setup at SS **-12.7 ps**
(TNS -31.1 ps, 3 endpoints), hold at FF **-6.6 ps** (TNS -40.8 ps; scan and
hand-off paths into ``u_collapse.context_children``, whose clock came
later), one pin 2.15 ps over the slew limit, the port registers 36.8 ps
from the mean at SS, and one router violation: ``net17455``, which runs
from a long-wire buffer east of the keep-out round its south-west corner
and up the last M5 track before its west edge, with the M4 end of the via
down to its pin 0.061 um from the obstruction, 0.6 um south of the repair
stage's violation of the same net. The clearance box had moved the via, not
the track.

Last touch-up
-------------

``make touchup-last`` runs the touch-up again on the touch-up's routes, with
the touch-up's violation as its list, and puts a clearance strip 0.1 um
wide along the whole nearest edge of the keep-out's obstruction for the
route (``flow/keepout_strips.tcl``), removed afterwards.

- First try (commit a42a622), a strip on M4 alone, for the first route
  session: the route of ``net17455`` kept the same M5 track and put the M6
  end of the via up from it 0.061 um from the obstruction. The second
  session was stopped.
- Second try (commit 8aeea85): strips on the violation's layer and the
  routing layers next to it, from M4 to M7 (here M4 and M5), through both
  route sessions. Beforehand only ``net17455`` had a shape of M4 or M5
  within 0.1 um of that edge (the final DEF of the touch-up); M3, with the
  pin access of 12 nets there, is left free.

The touch-up session of the last touch-up (the same in both tries): the
TT session read 49.84 ps at worst, no clock net at or over 59 ps; one net
over the slew limit (driver grown to BUFx6f); setup repair resized 3 cells
(6 endpoints); hold repair inserted 20 buffers; 23 cells grown or new, 52
nets routed again; estimate +5.6 ps at SS and +4.2 ps at FF.

Its route (23 minutes, 19.3 in the router, 44.8 GB at its peak) ended with
**no violation**; the second session had nothing to route, and the strips
were taken out of the database after fill. Stage time 28 minutes.

Final stage
-----------

``make final`` (5 minutes with its GDS and picture), the final stage's own
reports (func, test controls at 0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 (second threshold-only repair)
     - After the touch-up
     - After the last touch-up
   * - Setup at SS, WNS / TNS
     - -60.3 ps / -2.264 ns
     - -12.7 ps / -31.1 ps
     - +5.9 ps / 0
   * - Hold at SS / FF
     - +15.4 / -0.0 ps
     - +8.4 / -6.6 ps
     - +8.4 / +4.2 ps
   * - Pins over the slew limit at SS
     - 33
     - 1 (322.15 ps)
     - 0
   * - Router violations
     - 4
     - 1
     - 0
   * - ``clk`` port registers from the mean, SS / FF
     - 36.9 / 23.4 ps
     - 36.8 / 23.2 ps
     - 36.7 / 23.2 ps
   * - Cells / buffers
     - 100,960 / 14,789
     - 100,987 / 14,816
     - 101,007 / 14,836
   * - Cell area
     - 17,164 um2
     - 17,181.2 um2
     - 17,183.4 um2
   * - RVT / LVT / SLVT
     - 31.4 / 67.4 / 1.2%
     - 31.4 / 67.4 / 1.2%
     - 31.4 / 67.4 / 1.2%

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from 08:58 on the
final database, after ``signoff/pending`` was emptied (commit 4575983):

- Level (``signoff run signoff/bvh.toml -j 8 --record``, 33 minutes):
  **SIGNOFF PASS bvh**, 27 checks passed; not applicable: lock (no locked
  copy beside the clone; ``signoff run --only lock`` passes in the working
  tree), frozen, antenna, rebuilt, levels, faults, and record (its 18
  figures were written to ``runs/signoff.csv``). Among them: setup at SS
  +5.884 ps, hold +8.2, +6.4 and +4.1 ps at SS, TT and FF in both modes;
  no pin over the slew limit at any corner; clock-pin slew at TT 49.844 ps
  at worst; the ``clk`` port registers 36.7 ps from the mean at SS (limit
  58.8 ps); IR drop VDD 0.83% and VSS 0.75% (limit 2%); routing 0
  violations, opens and shorts; DRC and LVS; power 87.19 mW at TT; wire
  984,440 um. The worst paths are in ``runs/022-paths.txt``.
- Own checks beside it: ``SCAN PASS 16 chains, 3414 cycles``, ``XCHECK
  PASS``, the floorplan (54.37%), the Vt mix (SLVT 1.2%) and the clock
  arrival (``CLOCK PASS``).
- Leakage ECO (13 minutes): ``ECO PASS``, standard cells 50.15 to
  25.79 uW at FF and 852.38 to 447.16 uW at SS, RVT 31.4% to 87.0%, setup
  at SS +5.3 ps and hold at FF +4.3 ps after it; the views and their check
  (7 minutes): ``VIEWS PASS`` at SS and FF.
- ECO's sign-off (``signoff run signoff/bvh_eco.toml -j 6 --record``):
  35 minutes from 09:16, beside the end of the level's: **SIGNOFF PASS
  bvh_eco**, 28 checks passed, among them frozen (24 of 24 items, no
  change outside the ECO's swaps), slack (setup +5.284 ps at SS, hold
  +4.291 ps at FF), electrical, clocks, routing, DRC, LVS and IR drop (VDD
  0.83%, VSS 0.75%); power 86.61 mW. Not applicable: lock, antenna,
  rebuilt, levels, faults, and record (its 18 figures written to
  ``runs/signoff.csv``).

``make signoff`` ended with exit 0 at 09:51, 53 minutes after it started.
From synthesis to both verdicts this chain takes about 6 hours on this
machine (run 021's stages through the second threshold-only repair, 3 h 57
min with one ``DRT-1231`` stop, then 38 + 28 + 5 + 53 minutes).

CI (``.ci/run`` on a clean clone of commit 4575983 with an empty home,
``SIGNOFF_JOBS=4``, beside the sign-offs) passed in 14.1 minutes.

The figures of ``runs/signoff.csv`` change from run 019's where the bench's
full-node figure was redefined (9.595 cycles, timed from each treelet's
second node, commit 57106e7) and with this layout (setup +5.884 ps, hold
+4.099 ps, wire 984,440 um).

Release runs and what was not run
---------------------------------

``signoff run --release`` on both configurations, on the same databases
after the record was committed (commit 744c454), from 09:52 beside each
other at 8 and 6 jobs: **SIGNOFF PASS bvh** (28 checks, the record within
its 2% among them) at 10:35 and **SIGNOFF PASS bvh_eco** (29 checks) at
10:36. CI on 744c454 (clean clone, empty home, ``SIGNOFF_JOBS=4``, beside
them) passed in 23.3 minutes.

- The layout was built across runs 021 and 022 in one build folder of a
  clean clone. One ``make signoff`` from a clean checkout of the current
  commit has not run end to end.
- Commit 7d41fda changed only comments of ``flow/touchup.tcl`` after this
  run. Its stages take their inputs by content, so ``make`` on this build
  folder would run the touch-up and the last touch-up again.
- The lock comparison was not applicable in the clone (no locked copy
  beside it); ``signoff run --only lock`` passes in the working tree.

