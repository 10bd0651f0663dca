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
