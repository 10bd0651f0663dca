Run 011: post-route repair tries, leakage ECO, views and the release run
========================================================================

A clean clone of commit 35dcd1b ran ``make signoff NUM_THREADS=8
SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` in /work, with its build folder
under /var/cache, from 23:42.
Synthesis, floorplan, grid, placement, tree, global route and detailed route
repeated run 010 figure for figure: 90,673 placed cells, setup +10.8 ps after
placement, +1.4 ps after the tree and -41.8 ps at global route, and 28,515
router violations after round 0, 2 after round 6 and 1 after round 30.
Before its repair stage the clone took later commits, whose changes lie in
the repair stage, the final stage's input and the sign-off target only, so
``make`` kept every earlier stage.
The final stage, sign-off, own checks, leakage ECO and views of this record
come from commit ceb9600, which builds the final database from the route
stage's, as run 010 did by hand.

Post-route repair
-----------------

Run 010's repair stage fixed slew, setup and hold on its own estimate, but
both of its incremental routes stopped in their third round on DRT-1231, a
pin without an access point, on nets that repair had not touched.
We took the cause to be a pin whose access point moved when legalization
changed its row, and tested that on run 010's database beside this run:
``pin_access`` on the repaired and legalized rows (6 threads, 4.5 minutes,
7.7 GB) found no pin of an unmoved cell whose access point differed from the
route stage's, and no pin without one.
The cause is still unknown.
Since this run repeats run 010 up to the routed database, an incremental
route would have stopped the same way, so the stage was changed to remove
every signal wire and route the whole design again on the repair session's
guides, and then to route the nets of any violation left (commit 883ac48).
``REPAIR_REROUTE=changed`` keeps the incremental route.

.. list-table::
   :header-rows: 1

   * - Try
     - Stage as changed
     - Result
   * - 1 (883ac48)
     - full route after repair
     - 30,164 violations after round 0, none after round 18 (38 minutes,
       46.1 GB); final stage setup -542.5 ps at SS, TNS -170.9 ns
   * - 2 (d11b195)
     - a placement estimate before the SPEF is read
     - ``repair_design`` stopped at once on EST-0104 (inconsistent
       parasitics state)
   * - 3 (9896690, 1c5e4bc)
     - hold buffers kept out of ``repair_design``, margins of 10 ps for setup
       and 8 ps for hold
     - 207 slew buffers, 104 resizes for setup and 316 hold buffers; 29,851
       violations after round 0, none after round 18 (42 minutes, 45.3 GB);
       final stage setup -150.8 ps at SS, TNS -32.1 ns, hold -7.1 ps at FF,
       943 pins over the slew limit, worst 1,029 ps

In try 1 the worst path ran through ``wire18678``, an HB1xp67 that
``repair_design`` had inserted as a long-wire buffer.
Once routed it drove 42.9 fF at a slew of 1,025 ps and took 442 ps.
The resizer sizes the drivers of the nets that it creates on wire-load
models (``EST-0027 no estimated parasitics``), so the hold buffers, which
the stage had freed for hold repair, were the smallest buffers on offer; 178
of them went in as long-wire and slew buffers, and 1,391 pins were over the
slew limit after routing.

In try 3 the worst path ran through ``place8653``, a BUFx3 from placement
that repair had not changed.
Its net carried 28.1 fF in the route stage's extraction and 51.7 fF after
the second route, and the NAND2 behind it took 242 ps.
Routing every net again gives every critical net a new route, and setup fell
from -46.2 ps to -150.8 ps while the total wire length stayed within 1%.
The repair stage therefore stays out of the default flow (``make`` builds the
final database from the route stage's; ``POST_ROUTE_REPAIR=1`` puts the
repair back), and setup, hold and slew remain those of the routed layout.
The next attempt needs a route that keeps every unchanged wire, which means
getting past DRT-1231, and repair moves that create no net sized on
wire-load models (resizing and threshold swaps for setup, driver upsizing
for slew).

Sign-off
--------

``signoff run signoff/bvh.toml -j 12 --record`` judged the final database
in /work/run011, where the lock is compared, from 03:18 to 04:07::

    SIGNOFF OPEN bvh (not signed off): 24 passed; open: routing, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 010's, whose final stage read the same routed
database, so ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 011
   * - routing
     - 1 router violation (M6 metal spacing, ``clknet_1_1_0_clk_regs``
       against the obstructions at (149.8, 112.2) um); 0 opens, 0 shorts
   * - drc, lvs, parasitics, rtl
     - pass
   * - power, ir
     - 87.3 mW at the workload's activity (TT), of which 50.2 mW in the
       macros and 0.98 mW leakage; drop 6.06 mV (0.87%) on VDD and 6.08 mV
       (0.87%) on VSS
   * - setup at SS
     - -46.2 ps, 303 of 54,532 endpoints, -4.67 ns
       (``g_read[1].data[348]`` to ``context_parent[94]``)
   * - hold at SS / TT / FF
     - -11.9 / -8.5 / -9.1 ps, 3 / 4 / 13 endpoints (``scan_in[8]`` to
       ``hand_off_children[1432]/SI``, ``bn_data[198]`` to ``pair[6]``)
   * - slew over 320 ps, SS / TT / FF
     - 1,253 / 714 / 695 pins, worst 872 ps
   * - clk port registers from the mean, SS / TT / FF
     - 73.6 / 61.1 ps / within 58.8 ps
   * - clock slew at TT
     - 91.7 ps on 11 pins

The worst setup and hold paths are in ``runs/011-paths.txt``.
``make buffer-report`` on the final database counts 28,860 buffers,
inverters and delay cells (2,225 um2): 13,178 from synthesis, 1,488 in the
clock tree, 1,141 in the scan-enable tree, 927 at the ports, 5,379 for slew
and fanout, 8 for setup and 6,739 for hold (run 008: 33,793 cells, 10,773 of
them for hold; ``doc/floorplan.rst``).

The project's own checks on the final layout passed for scan shift (16
chains, 3,414 cycles), the four-state reset simulation, the floorplan (no
shape in the keep-out) and the Vt mix (RVT 32.9%, LVT 66.9%, SLVT 0.1%);
the clock arrival failed at 73.6 ps (mean 343.7 ps, within 400 ps).

Leakage ECO
-----------

``make eco`` ran beside the level's sign-off, with 3 threads, in 15 minutes,
and ended in ``ECO PASS`` and ``VT PASS``.
It read the final database, which is not closed, and kept every endpoint that
was below its margin at least as good as before.

.. list-table::
   :header-rows: 1

   * - Figure (ECO's own session)
     - Before
     - After
   * - Leakage at FF, standard cells / SRAMs
     - 40.35 / 902.3 uW
     - 24.19 / 902.3 uW
   * - Leakage at SS, standard cells / SRAMs
     - 757.2 / 902.3 uW
     - 453.2 / 902.3 uW
   * - RVT / LVT / SLVT
     - 32.9 / 66.9 / 0.1%
     - 81.1 / 18.8 / 0.1%
   * - Setup at SS
     - -46.2 ps, -4.67 ns, 303 endpoints
     - -45.1 ps, -4.36 ns, 288 endpoints
   * - Hold at SS / TT / FF
     - -12.7 / -8.0 / -9.9 ps
     - +1.0 / -0.9 / -6.3 ps
   * - Pins over the slew limit at SS
     - 1,318
     - 1,313

Swaps: 49,108 LVT to RVT and 6 SLVT to LVT; 14,116 candidates kept their
flavour after a take-back.
Each round's take-backs are in ``build/eco/vt_swap.txt``; the first round,
at 300 ps, swapped 40,766 cells and took 2,994 back for 947 endpoints and
pins that broke their rule.

``make eco-recover`` ran OpenROAD's power recovery (``repair_timing
-recover_power 100``) on the same database and SPEF with 2 threads, in 28
minutes beside the sign-off run.
It resized 9,698 cells, 1,148 LVT and 21 SLVT cells to RVT, 7,956 to another
size or function and 732 to another width (which would need placement and
routing again), and saved 6% of the standard cells' leakage (38.01 uW at FF,
718.6 uW at SS), while setup at SS fell to -61.2 ps on 640 endpoints
(-12.86 ns) and 5,955 pins went over the slew limit.
The swap by slack saved 40% with no endpoint made worse.

``signoff run signoff/bvh_eco.toml -j 12 --record`` then judged the ECO's
database from 04:07 to 04:54::

    SIGNOFF FAIL bvh_eco (not signed off): 25 passed; failed: routing, slack, clocks, electrical;
    not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed all 24 items (ports, logic, clock tree, placement,
pins, pin order, outline and every routed layer unchanged against the final
database), and the goals held no cell added, removed or moved and no net
rerouted, with 49,114 cells resized.
The four classes failed with the figures of the level, the ECO's swaps
aside: setup -45.1 ps at SS on 288 endpoints (-4.36 ns), hold passing at
SS, -1.4 ps at TT on 2 endpoints and -5.6 ps at FF on 13, slew over the
limit on 1,248 pins at SS, and the unchanged tree's port skew and clock
slew.
They failed rather than stood open because the configuration had no rows in
``signoff/pending``; its ``bvh_eco`` rows are there now.
The run wrote the configuration's first 18 rows of ``runs/signoff.csv``.

Hand-off views
--------------

``make views``, started by hand in the clone while the ECO's sign-off ran
its last check so that ``make signoff`` found them built, wrote the views
from the ECO's database in 4.3 minutes with
three sessions at a time (2 threads each): the LEF and netlist in 16 s
(1.3 GB), each Liberty model with its SPEF in 147 s (2.6 GB), and each mode's
SDC in 98 to 109 s (up to 3.6 GB).
``make check-views`` timed a top of one instance from the LEF and each model
against the port budgets and passed at both corners:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup / hold at SS
     - Setup / hold at FF
   * - ``bn_*`` (235 ports)
     - 66.5 ps (``bn_ready``) / 47.7 ps (``bn_data[198]``)
     - 348.3 / 18.3 ps
   * - ``axi_*`` (628 ports)
     - 80.6 ps (``axi_awready``) / 145.7 ps
     - 302.2 / 57.7 ps
   * - ``ring_*`` (67 ports)
     - 5,263 / 93.4 ps
     - 5,573 / 49.9 ps

``make check-views-fault`` failed as it must, on ``bn_ready`` alone
(``FAIL bn setup: bn_ready -2002.7 ps``, ``VIEWS FAIL ss: 1 failures``).
The mean arrival written beside the models, without a driving cell on the
clock pins, is 326.3 ps at SS and 208.5 ps at FF for ``clk``, and 162.4 ps
and 102.9 ps for ``cfg_clk``.
``make eco-fault``, the swap without take-backs, ended in ``ECO FAIL`` as it
must (4,165 setup endpoints below their margin after its one round).

Clock port skew
---------------

The tree is run 010's: the clk port registers of the AXI writer in the
south-east corner arrive up to 73.6 ps after the mean at SS, against
58.8 ps.
Tracing the latest register, ``axi_awaddr_reg[33]``, on the final database
shows where the extra delay comes from:

* The level-5 buffer ``clkbuf_5_17_0_clk_regs`` at (248, 120) um drives one
  load, the wire buffer ``wire11756`` at (275, 108) um, which drives nine
  leaf buffers spread over 96 um southward to y = 12 um.
* On that wire the leaf buffer ``clkbuf_leaf_429_clk_regs`` at (339, 17) um
  sees 22.4 ps of wire delay and a slew of 77.7 ps, and then takes 54.2 ps
  to drive 18 registers (41.9 fF).
* From the level-5 output to the register's clock pin the branch takes
  about 103 ps, against about 45 ps on a typical branch.

The clock slew miss at TT sits in the same corner: ``clkbuf_5_23_0_clk_regs``
drives 14 loads over 127 um (60.5 fF), among them ``axi_bready`` directly,
whose clock pin sees 104.8 ps of slew at SS.
Neither was tried in this run.
Moving the late leaf buffers to the edge of their clusters that faces the
source, upsizing them, and giving the far loads of the level-5 net a buffer
of their own are the next changes to try, after the tree and before routing.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - synthesis, floorplan, grid
     - 8
     - 1.3, 0.2 and 1.3 min
   * - placement
     - 8
     - 21.5 min
   * - clock tree and repair
     - 8
     - 10.5 min
   * - global route and repair
     - 8
     - 9.0 min
   * - detailed route (31 rounds, fill, extraction)
     - 14
     - 43.4 min, 45.0 GB at its peak
   * - final stage, GDS and picture
     - 8
     - 5.8 min
   * - level's sign-off, beside own checks and the ECO
     - 12 jobs
     - 50.6 min (own checks 11 min, ECO 15 min with 3 threads)
   * - ECO's sign-off
     - 12 jobs
     - 47 min
   * - views and their check
     - 2 each
     - 4.3 min and under a minute

From synthesis to the level's verdict, 2 hours 24 minutes; to the views,
about 3 hours 16 minutes, the repair tries and the waits between them
aside.
Placement took 21.5 minutes against run 010's 40 with the same inputs and
threads; run 010's placement shared the machine with other work.
The repair tries came on top: about 5 minutes of repair and 40 to 45 minutes
of routing each.

What failed or went unchecked
-----------------------------

- The level is not signed off: routing (1 violation), slack, electrical and
  clocks stay open, with the same figures as run 010.
- The post-route repair stage made setup worse in both of its completed
  tries and is off by default; no repaired database was signed off.
- The cause of DRT-1231 in the incremental route is unknown; the pin access
  test only ruled one cause out.
- The clock changes named under Clock port skew were not tried.
- ``signoff run --release`` was not run on either configuration, because it
  allows no open item.
- The models' optimism against flat timing (doc/integration.rst) was last
  measured on run 008's layout.
- The build folders of the repair tries were overwritten by the next try;
  their figures above come from copies of the logs and reports.
