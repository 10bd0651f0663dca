Run 009: spread placement, rebuilt tree and global route (routing not finished)
================================================================================

A clean clone of commit 8f675ab ran ``make signoff NUM_THREADS=8`` on its own
build folder under /var/cache.
It brought the fixes for run 008's misses together: port flops named apart
from their ports, the macro grids' halo of 1 um, global placement at density
0.55 with timing-driven and routability-driven modes, scan-enable parking
during placement, the clock tree without the delay chain at its root (gate
copies), and ``-droute_end_iter`` removed.
The machine was restarted during the second detailed-routing round, which
ended the run and lost its build folder; the figures below were read from the
stage reports while the run went on.
A CI dry run (``.ci/run`` in another clean clone, ``SIGNOFF_JOBS=6``) ran
beside it and passed in 32.6 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis
     - 215 s
     -
     - as run 008
   * - floorplan
     - 38 s
     -
     - die 343.98 x 171.99 um = 59,161 um2, utilization 54.04%
   * - grid
     - 194 s
     -
     -
   * - placement
     - 53 min
     - 3.7 GB
     - 90,673 cells, 24,965 scan flops, 15,401 um2 (54% of the core);
       1,724 buffers from repair_design, 1,062 / 50 / 20 scan-enable tree
       buffers by level, 255 input and 672 output port buffers
   * - clock tree and repair
     - 17 min
     - 2.7 GB
     - 312 clock gates cloned to 2,512, no delay buffer, 1,096 hold
       buffers; 102,065 cells, 15,698 of them buffers, 17,258 um2
   * - global route and repair
     - 20 min
     - 3.6 GB
     - no overflow
   * - detailed route
     - round one 42.5 min, round two stopped at 30% after 13.8 min
     - 40.3 GB in round one, about 42 GB after
     - 28,515 violations after round one; 20,490 at 30% of round two

Placement
---------

Global placement at ``-density 0.55`` with one site of padding on each side,
timing-driven and routability-driven (stopped at its round 4 with 2.1% of the
tiles overflowing and the worst 1% of tiles at 1.14 of capacity).
The Vt mix after placement was RVT 29.5%, LVT 70.4%, SLVT 0.0%.
Setup slack at SS was +10.8 ps with no negative endpoint.
The placement stage's estimate of global routing overflowed on 144 edges
(M6 128, M4 16) at 23.7% use and 1.13 m of wire, along the west edge of the
node buffer ``u_nb_t1_even`` (x 154 to 184, y 107 to 154 um); the global route
stage itself ended with none.
Scan stitching by location made 15 chains of 1,642 or 1,643 flops and one of
327.
The flow's own drop estimate on the placed grid (``make ir``'s script on the
placed database, default activity, 95.5 mW) read VDD 9.4 mV (1.50%) and VSS
9.2 mV (1.47%), worst near (31, 34) um in the ingest unit: run 008's 9.52% row
north of the FIFO macros is gone with the 1 um halo.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure (after the tree and its repair, placement parasitics)
     - Run 008
     - Run 009
   * - Delay buffers at the root
     - 7 BUFx12 (192 ps)
     - none
   * - Mean clk arrival at the registers, SS
     - 500.9 ps (final)
     - 368.5 ps (budget 400 ps)
   * - clk port registers from the mean, SS / FF
     - 89.4 ps (final)
     - 86.4 ps / 69.2 ps (limit 58.8 ps)
   * - cfg_clk port registers from the mean, SS / FF
     -
     - 4.6 ps / 2.7 ps
   * - Setup WNS at SS
     - -56.7 ps (final)
     - +1.4 ps
   * - Hold WNS at SS / FF
     - -44.5 ps / -61.9 ps (final)
     - +20.1 ps / -11.4 ps (TNS -24.9 ps)
   * - Vt mix
     - RVT 36.0%, LVT 63.7%, SLVT 0.3% (final)
     - RVT 32.9%, LVT 66.9%, SLVT 0.1%

The gate copies removed the delay chain, and with it the root of both of
run 008's worst paths.
The port registers are still up to 86.4 ps from the mean.
The clock port sits on the west edge at (0, 86.6) um; the tree's branch
points end near x = 250 um, and the far-east leaf buffers hang on wire
buffers that ``-repair_clock_nets`` added (60 to 160 um wires).
119 port registers are over the limit, nearly all in the south-east corner
(the AXI write-address registers at x 334 to 341, y 1 to 22 um) and around
the AXI writer's queue.
The path to ``axi_awaddr_reg[43]``: root buffer 141 ps, branch net
``clknet_5_17_0`` 338 ps, wire buffer 364 ps, leaf buffer input 410 ps at a
slew of 139 ps, leaf output 479 ps, flop 484 ps.
The leaf also clocks the FIFO macro ``u_fifo_2`` over a 50 um wire.
The port registers' arrivals span 358 to 455 ps at SS: they pass only with the
registers' mean between 396 and 417 ps, or with the late leaves pulled in by
about 30 ps.

Trials on this run's placed database (tree only, placement parasitics; port
registers' worst distance from the mean at SS / FF):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ps)
     - Late (ps)
   * - as committed
     - 369.2
     - 76.9 / 64.1
   * - ``-distance_between_buffers 80``
     - 346.1
     - 72.3 / 63.0
   * - ``-balance_levels``
     - 369.2
     - 76.9 / 64.1
   * - ``-distance_between_buffers 60 -balance_levels``
     -
     - 75.8 / 69.6
   * - late leaves upsized to BUFx16f
     -
     - 83 from 86 at SS, worse at FF
   * - wire buffers cloned at the wires' midpoints
     -
     - 80 from 86

None brings the late registers within 58.8 ps; the class stays open.

Global route
------------

No overflow; M2 54%, M3 52%, M4 33%, M5 20%, M6 26%, M7 7%.
With global-route parasitics: setup WNS -41.8 ps, TNS -0.567 ns on 79
endpoints (the write data of ``u_fifo_0``, the assembler's last address, the
collapse unit's parent context and read pair); hold at FF -5.1 ps; port
registers 76.1 ps (SS) and 56.9 ps (FF) from the mean.

Detailed route
--------------

Round one left 28,515 violations (run 008: 30,055), 8,475 of them M2
end-of-line keep-out, about 11,000 rechecks and 2,700 shorts.
Spreading the placement lowered them by only 5%.
Round two had 20,490 at 30% after 13.8 minutes when the machine was
restarted.
The router's peak memory at 8 threads, 40.3 GB in round one and about 42 GB
later, is near run 008's 41.5 GB at 12 threads: it does not grow with the
threads, so the route stage now takes 14 threads with nothing beside it
(``ROUTE_THREADS``).
