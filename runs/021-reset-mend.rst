Run 021: reset mend, rebuilt from synthesis
===========================================

Two reset faults needed RTL changes after the freeze (commit 5b198a2), so
the layout is built again from synthesis: one ``make signoff`` from a clean
clone with ``--release --record``. The locked limits now hold static IR
drop to the block's 2% share of each rail (commit 5e346d1).
Tools: OpenROAD 26Q2, signoff 1.6d, KLayout 0.30.8, Yosys 0.69, on a
machine of 15 cores (Intel Xeon at 2.6 GHz) and 47 GB, NUM_THREADS=12 and
14 threads for the router.

The reset faults
----------------

- A ring reset clears ``node_base``, ``first_index`` and ``enable`` at one
  ``cfg_clk`` edge, while the core acted on the synchronized ``enable`` two
  to three ``clk`` edges later. With a treelet waiting for an earlier
  treelet's last write response, the core could become idle in that window,
  act on the stale enable and sample the cleared registers. The core's view
  of ``enable`` is now gated by the ``clk`` copy of the ring reset, which is
  asserted two ``clk`` edges after ``cfg_rst_n`` falls.
- ``bn_ready`` was a register cleared by the synchronized core reset, so at
  the first edge at which the ingest was in reset it still read 1 and a
  record was taken and dropped. ``axi_awvalid``, ``axi_wvalid`` and
  ``axi_bready`` were registers of the same kind behind the writer's reset.
  Each is now its register gated by the synchronized reset of its logic.

Both bench runs that hold the new tests fail on the RTL before the mend
(commit 5e346d1) and pass on commit 5b198a2:

* ``core_reset,reset_edges`` fails on ``bn_ready high at clk edge 3 after
  rst_n fell`` in both core resets of ``core_reset``, then on ``axi: bready
  high at clk edge 3 after both resets fell`` and ``awvalid 1 wvalid 1 at clk
  edge 3 after both resets fell`` in each reset of both domains. With the
  failure limit lifted, all 24 core resets take a record at the third edge.
* ``ring_reset,ring_reset_enable`` fails on ``node written at 000000000000
  from the cleared registers (response at edge -2)``. With the failure limit
  lifted, 18 of 28 trials took the waiting treelet with ``bn_ready`` high
  more than 10 cycles after ``cfg_rst_n`` fell, and 6 of them (responses 2 to
  4 edges before the clear) wrote it from address 0 with index 0.

On the mended RTL every trial leaves the waiting treelet for the next
enable. Bench 16 of 16, coverage 99.8% of lines and 99.3% of branches,
mutants 30 of 30 and 19 of 20 (the third status snapshot channel survives,
as before).

The tree at the east edge
-------------------------

The first start of this run (from 23:53, commit 5b198a2) placed the
design with setup +0.1 ps at SS and built the tree as before. The tree
stage then read the ``clk`` port registers 149.6 ps after the mean at SS
(116.6 ps at FF) and hold at FF -30.4 ps; run 018's tree read 79.4 ps and
-6.3 ps. The latest were the AXI writer's registers at the east edge
(``axi_awlen_reg[0]`` at 517.5 ps against a mean of 367.9 ps). Their leaf
``clkbuf_leaf_425_clk_regs`` (x 320 um) hung on the level-5 buffer
``clkbuf_5_13_0_clk_regs`` at x 26 um, behind the repeaters
``max_length12430`` and ``wire12429`` that ``-repair_clock_nets`` had put
on the 310 um wire:

::

    clkbuf_5_13_0_clk_regs/Y   (BUFx12)      1472.0
    max_length12430/Y          (BUFx12f)     1500.2
    wire12429/Y                (BUFx10 SL)   1582.7
    clkbuf_leaf_425_clk_regs/Y (BUFx8)       1659.6
    axi_awlen_reg[0]/CLK                     1661.1

Ten more east-edge leaves hung on far branches in the same way. At each
branch of its H-tree the tree builder splits the sinks with at most 60% on
one side by default, and our sinks crowd at the west and east edges, so
whole clusters are sent across the core to even out the split. The run was
stopped in its route stage.

Moving the far leaves to the nearest level-5 buffer of their tree was
tried first, on the built tree: all 37 leaves behind repeaters went to one
buffer, ``clkbuf_5_21_0_clk_regs``, and the latest port register went to
532.9 ps, so that was dropped. Three trees were then built side by side
from the same placement, measured after the SRAM clock leaves and before
the tree's repair (placement estimate, SS):

.. list-table::
   :header-rows: 1

   * - ``-clustering_unbalance_ratio``
     - Mean
     - Every register
     - Port registers, furthest from the mean
   * - 0.6 (default)
     - 369.5 ps
     - 325.1 to 506.2 ps
     - 136.7 ps
   * - 0.8
     - 372.7 ps
     - 322.8 to 426.0 ps
     - 52.8 ps
   * - 0.95
     - 373.1 ps
     - 318.3 to 414.4 ps
     - 40.6 ps

The tree stage now builds with 0.95 (commit 2f17ef7), and the run was
started again from the tree stage at 01:01, on the same placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (own reports)
     - Run 018
     - Run 021
   * - Synthesis: Yosys cells; floorplan utilization
     - 54.04%
     - 93,871; 54.02%
   * - Placement: setup at SS, hold at SS, cells
     - +10.8 ps, 90,673
     - +0.1 ps, +13.7 ps, 90,621
   * - Tree stage: setup at SS / hold at FF
     - +1.4 / -6.3 ps
     - +13.5 / +3.0 ps
   * - Tree stage: ``clk`` port registers from the mean, SS / FF
     - 79.4 / 66.5 ps
     - 40.0 / 23.1 ps
   * - Global route: setup at SS, WNS / TNS; hold at FF
     - -51.1 / -515.3 ps; -4.2 ps
     - -28.3 / -425.9 ps; -0.8 ps
   * - Global route: ``clk`` port registers from the mean, SS / FF
     - 70.0 ps at SS
     - 42.2 / 25.9 ps
   * - Detailed route: violations at the end; time
     - 0; 41 minutes
     - 2 (M4 and M6 spacing at the keep-out's west and east edges); 52 minutes
   * - Route stage: setup at SS; hold at FF; pins over the slew limit
     - 
     - -84.1 ps (287 endpoints); -2.1 ps (9 endpoints); 1,104
   * - Threshold-only repair: swaps L to SL, R to L, R to SL
     - 618, 59, 13
     - 688, 81, 11
   * - Threshold-only repair: setup at SS; hold at FF; pins over the slew limit
     - +0.8 ps; -1.4 ps; 1,062
     - +2.6 ps; -2.1 ps (9 endpoints); 951
   * - Repair stage: slew violations; buffers; hold buffers
     - 527; 791 on 521 nets; 66
     - 452; 703 on 451 nets; 38
   * - Repair stage: route tries; violations left
     - one (its pins listed beforehand); 2 at the keep-out, then routed again
     - a ``DRT-1231`` stop at ``u_ingest.u_surface_area.payload_stage[12][9]/SE``
       after 30 minutes, a second try of 41 minutes leaving 4 violations at
       the keep-out, and their route of 31 minutes leaving 4
   * - Setup at SS on the repair stage's extraction
     - -44.2 ps (setup round's session, run 020)
     - -194.2 ps (346 endpoints, TNS -31.5 ns)
   * - Second threshold-only repair: setup at SS; hold at FF; slew pins
     - not run
     - -60.3 ps (105 endpoints); -0.0 ps; 33 (331 cells L to SL, SLVT 1.2%)
   * - Final stage: ``clk`` port registers from the mean, SS / FF
     - 48.5 / 47.5 ps (run 018)
     - 36.9 / 23.4 ps

The post-route chain
--------------------

The repair stage's own session read setup at SS -3.1 ps on its estimate,
but its 703 slew buffers were sized on nets without wires, and on the
extraction of its routes setup at SS was -194.2 ps. In runs 017 to 019 the
setup round resized those cells on the routed wires and routed them again,
and the touch-up mended what was left, each with a route of the whole
design. At 04:00, with the repair stage's last route still running, the
chain through the touch-up would have ended after 06:00 and the sign-offs
after 07:00, past the working session. The final stage was therefore given
a second threshold-only repair on the repair stage's routes
(``make repair-vt-last``, ``POST_ROUTE_REPAIR=slew-vt``, commit 8d3168c),
which routes nothing again. It took setup at SS from -194.2 ps to
-60.3 ps in four rounds of swaps (213, 26, 30 and 33 cells; a fifth was
taken back) and then stopped gaining, so the setup round's sizing on
routed wires is still needed. The default went back to the touch-up
(commit c4e18d7).

A session with the TT libraries on the repair stage's extraction
(``flow/clock_slew_tt.tcl``) read the worst register clock pin at
65.37 ps at TT, on 3 pins of one net; the touch-up grows such drivers.
The four router violations are M4 and M6 wire ends 0.061 to 0.069 um from
the keep-out's obstruction at its west (x 125.808 um) and east
(x 149.808 um) edges, on cells placed against the keep-out, as in runs
018 to 020; the touch-up moves such cells 1 um away.

Sign-off
--------

The level's sign-off ran on the final database from 04:31
(``signoff run signoff/bvh.toml -j 10``), in the clone and without
``--release``: the ``make signoff`` of this run passed ``--release
--record`` together, and the command refuses that combination
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), so neither configuration was judged there.
Its lines:

::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 33 pins over; worst _086645_/B 0.6878 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.060292 ns (at least 0), u_engine.u_node_buffer.g_read[1].data[415]/QN
                 to u_engine.u_collapse.context_parent[542]/D; 105 of 54589 endpoints miss, by 2.264 ns in all
            fail hold/func/FF: -3.8e-05 ns (at least 0); 1 of 54579 endpoints miss
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 65.372 ps (at most 60), nb_wr_index[7]/CLK; 3 of 24965 pins over
    PASS  ir           2 of 2 items passed
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M4: 2 ... _074638_ and obstruction: ...
            fail rules/Metal_Spacing/M6: 2 ... clknet_6_18_0_clk and obstruction: ...
    PASS  goals        4 of 4 items passed
    FAIL  record       17 of 20 items passed
            fail bench_full_node_cycles: 9.595, recorded as 10.452 (within 0.209)
            fail full_node_rate_excess_cycles: -2.405, recorded as -1.548 (within 0.031)
            fail setup_slack_ns: -0.060292, recorded as 0.007842 (within 0.0235)
    SIGNOFF FAIL bvh (not signed off): 23 passed; failed: routing, slack, clocks, electrical, record

The run took 44 minutes at 10 jobs; power at TT 87.16 mW.

Static IR drop at the workload's activity: VDD 5.81 mV (0.83%), VSS
5.25 mV (0.75%), against the locked 2%. The port registers of both clocks
pass at SS, TT and FF. The misses stand in ``signoff/pending``.

The project's own checks on the final layout passed: scan shift through
all 16 chains (``SCAN PASS 16 chains, 3414 cycles``), the four-state reset
simulation, the floorplan (54.37% at the floorplan, keep-out clear), the
Vt mix (SLVT 1.2%) and the clock arrival (36.9 ps from the mean at SS).
The leakage ECO passed (``ECO PASS``: standard cells 47.93 to 26.97 uW at
FF, RVT 31.4% to 85.6%), and the views and their check passed at SS and
FF. The ECO's sign-off was started by hand after the level's and had not
finished when the working session ended.

What this run leaves
--------------------

- The RTL mend, its tests and the tree's split of up to 95% are in; the
  tree now meets the port-register budget with room (36.9 ps at SS on the
  final layout, 48.7 ps in run 019).
- The post-route chain that closed run 019 (setup round and touch-up) has
  not run on this RTL. ``make signoff`` builds it by default again; on this
  machine it would need about seven hours from an empty build folder.
- The keep-out violations come back in every run since 018 because cells
  are placed against the keep-out's edge; a placement halo around it would
  remove their cause, and was not tried.
