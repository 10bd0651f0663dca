Clocking
========

The emitter has two clocks.
``clk`` runs the whole core, from the ingest to the AXI writer, and the seven
macros.
``cfg_clk`` runs the configuration ring.
The two are asynchronous to each other, and only the ring's enable and
configuration, the core's status and the ring reset cross between them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - Period in ``func``
     - Period in ``shift``
     - Contents
   * - ``clk``
     - west
     - 1.176 ns (850 MHz)
     - 10 ns
     - core logic, seven macros, scan chains 0 to 14
   * - ``cfg_clk``
     - north
     - 10 ns (100 MHz)
     - 10 ns
     - ring stages, configuration registers, status copy, scan chain 15

Both clocks carry 35 ps of setup uncertainty and 8 ps of hold uncertainty in
both modes.
Setup is closed at SS (0.63 V, 100 C), and hold at SS and FF.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each pin passes a two-stage ``bvh_sync``, and the synchronized level is used as
a synchronous reset.
We use no asynchronous reset inside the block because the kit's scan flops have
none.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Pin
     - Clock
     - Resets
   * - core reset
     - ``rst_n``
     - ``clk``
     - the core apart from the AXI writer
   * - ring reset
     - ``cfg_rst_n``
     - ``cfg_clk``
     - ring stages, configuration registers, status copy
   * - ring reset in the core
     - ``cfg_rst_n``
     - ``clk``
     - the AXI writer, together with the core reset, and the core's view of
       ``enable``

The AXI writer is cleared only while the core reset and the ``clk`` copy of the
ring reset are asserted together.
A core reset alone leaves the writer running so that it can finish the bursts
that it owes the fabric.

Because the resets are synchronous, they act only on a running clock.
Each pin must be held low for at least four rising edges of its clock while
that clock runs.
At power-up both pins must be low together for at least four ``cfg_clk``
periods (40 ns), which also covers the writer's clear on ``clk``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``
     - pin
     - ``clk``
     - reset synchronizer
   * - ``cfg_rst_n``
     - pin
     - ``cfg_clk``
     - reset synchronizer
   * - ``cfg_rst_n``
     - pin
     - ``clk``
     - synchronizer
   * - ``enable`` (control bit 0)
     - ``cfg_clk``
     - ``clk``
     - synchronizer
   * - ``node_base``, ``first_index``
     - ``cfg_clk``
     - ``clk``
     - qualified by the core's view of ``enable``
   * - status request
     - ``cfg_clk``
     - ``clk``
     - synchronizer
   * - status acknowledge
     - ``clk``
     - ``cfg_clk``
     - synchronizer
   * - status snapshot (``treelets_done``, sticky errors, ``busy``,
       ``nodes_written``)
     - ``clk``
     - ``cfg_clk``
     - qualified by the acknowledge synchronizer

Configuration
~~~~~~~~~~~~~

The core acts on its own view of ``enable``, which is the output of the
``enable`` synchronizer ANDed with the ``clk`` copy of the ring reset.
It samples ``node_base`` and ``first_index`` (``config_load``) only at the
``clk`` edge after it acts on a view of 1.
That edge comes at least three ``clk`` edges after the first stage of the
``enable`` synchronizer has taken the new value.

The registers change in two ways, and neither comes near a sample.

* An update writes them only while ``enable`` is 0, so they hold still from the
  update that sets ``enable`` until it falls again.
  A base or index written in the same update as ``enable`` starts across at the
  same ``cfg_clk`` edge and has those three ``clk`` periods to arrive.
* A ring reset clears them, together with ``enable``, at the third ``cfg_clk``
  edge after ``cfg_rst_n`` falls, more than 20 ns after the fall.
  The ``clk`` copy of the ring reset holds the core's view of ``enable`` at 0
  from the second ``clk`` edge after the fall, so the last sample comes at the
  third ``clk`` edge (the fourth if the fall meets an edge of the synchronizer),
  within 4.7 ns of the fall at 850 MHz.

This is a qualified crossing with a bounded delay, not a false path.
We bound it at one ``clk`` period, which leaves at least two periods as margin
before the sampling edge.

Status
~~~~~~

The core's counters and flags reach the ring through a snapshot register in
the core and a copy register in the ring, with a request and acknowledge pair
between them.

* When the synchronized request changes, the core loads its snapshot and sets
  its acknowledge to the request's new level.
* When the synchronized acknowledge equals its request, the ring loads its copy
  and inverts the request.
* ``ring_capture`` loads the status stages from the copy.

The snapshot holds still from the acknowledge until the next request, which
the ring sends only after it has loaded its copy.
The acknowledge always returns to the level of the request, so a reset of
either side alone restarts the exchange without a stall.

Constraints
~~~~~~~~~~~

Every crossing path, and each reset pin up to its synchronizer, is bounded by
``set_max_delay -ignore_clock_latency`` at 1.176 ns with
``set_false_path -hold``.
We set no clock group and no false path between ``clk`` and ``cfg_clk``, so a
new path between the domains shows up as a timing failure instead of passing
unseen.

Clock gates
-----------

Clock gates are ASAP7 ICG cells behind ``bvh_clock_gate``.
They gate:

* the candidate slots of each context,
* the quantizer's hand-off register,
* the quantizer,
* the assembler,
* the ring.

The test enable of each gate is tied to ``test_mode``, which opens the gate in
``shift``.
The gate's functional enable is ORed with the synchronized reset of its domain,
to avoid a gated register keeping its power-up value through reset.

OpenSTA passes no rising edge through an ICG whose test enable is held at 1 by
case analysis, and the flow's reports of ``shift`` therefore leave the gated
registers untimed.
We take ``shift`` timing from sign-off, which times them.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``cfg_clk``
   * - ``func``
     - 0
     - 0
     - 1.176 ns
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

Both inputs are set by case analysis in each mode.

There are 16 scan chains.
Chains 0 to 14 hold the flops on ``clk`` and are balanced, their lengths
differing by one flop at most.
For the planned 16,700 core flops that is about 1,110 flops a chain, or
11.1 us of shift at 10 ns.
Chain 15 holds the flops on ``cfg_clk``, a few hundred.
Because each chain stays in one domain, no lockup latch is needed between
domains.

No chain ends on the first stage of a synchronizer.
That stage would then drive ``scan_out`` as well as the second stage, and the
crossing would lose its synchronizer structure.

Clock tree budget
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - ``clk``
     - ``cfg_clk``
   * - Mean insertion delay at SS, pin to register
     - 400 ps at most
     - 400 ps at most
   * - Port registers, from the mean arrival of their clock
     - within 58.8 ps
     - within 58.8 ps
   * - Clock pin slew at TT
     - 60 ps at most
     - 60 ps at most

The ``clk`` tree reaches 24,965 flops and the seven macros across a core of
342 x 170 um.
The macros' clock pins are balanced with the registers that feed them and take
their data, rather than on a separate tree.

Port budgets count from the mean clock arrival at the registers, so the top
level balances its own registers to that mean and the insertion delay itself
costs no port budget.
What it does cost is variation.
Sign-off derates every clock path by 5%, and on a path between a top-level
register and a port register of the block the block's own insertion delay is
not shared by the two clocks, so 5% of it appears as skew that neither tree
can balance.
We allow 20 ps of that, a third of the port-register window below, which
gives a mean insertion delay of 400 ps at SS.
An earlier budget of 300 ps was set before the tree's structure was known,
and no tree of this size with its clock gates has met it (runs 005 to 008).

A port register away from the mean loses its offset from one side of its
budget.
The sign-off bar for ASAP7 is the larger of 5% of the period and 30 ps, which
at 1.176 ns is 58.8 ps, and we hold both clocks to it.
A link input register clocked 58.8 ps after the mean needs that much more
than the flop's hold time on the path from its pin, because the minimum input
delay is 0.

Clock tree as built
-------------------

``flow/cts.tcl`` first copies every clock gate until each copy drives at most
16 flops within 24 um, and places the copy at the middle of its flops.
The 312 gates of the RTL become 2,512 ICGx5 cells (runs 009 and 010).
The tree builder then builds one tree for each clock root, with LVT buffers
from BUFx4 to BUFx12 and clock wires estimated on M5.
For ``clk`` it makes two H-trees that it balances against each other, one to
the 2,812 gate copies and plain sinks (``clk``, 703 leaf buffers, depth 7) and
one to the 6,856 ungated registers (``clk_regs``, 436 leaf buffers, depth 6 to
7).
The gate copies stand at the leaves beside the registers' leaf buffers, so the
two trees meet with no delay buffer, where run 008's tree needed seven BUFx12
cells (192 ps) at the root of the register tree.

The SRAM clock pins come off their net before the build.
Afterwards each joins a leaf net of the register tree within 50 um of its
pin, the one whose mean arrival at SS is closest to the mean arrival at the
registers that drive the macro's inputs.
The node-buffer macros find such a leaf within 4 ps, the FIFO macros only
within 58 to 61 ps.

At each branch of its H-tree the builder splits the sinks between the two
sides. By default neither side may take more than 60% of them, and since our
sinks crowd at the west and east edges, whole clusters of leaves were sent
across the core to even out the split. The AXI writer's registers at the east
edge then hung on level-5 buffers up to 300 um away in the west, behind
repeaters that ``-repair_clock_nets`` put on those wires, and were the
latest port registers of every tree up to run 020. The builder now allows
splits of up to 95% (``-clustering_unbalance_ratio 0.95``), which keeps each
leaf on a near branch.

Figures after the tree and its repair on placement parasitics (CTS), and on
the global route (GRT), in run 021:

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - CTS
     - GRT
   * - Mean register arrival of ``clk`` at SS / FF
     - 400 ps at SS
     - 371.4 ps / 235.2 ps
     - 363.2 ps / 225.3 ps
   * - Port registers of ``clk``, furthest from the mean, SS / FF
     - 58.8 ps
     - 40.0 ps / 23.1 ps
     - 42.2 ps / 25.9 ps
   * - Port registers of ``cfg_clk``, furthest from the mean, SS / FF
     - 58.8 ps
     - 4.2 ps / 3.0 ps
     - 3.6 ps / 2.3 ps
   * - Hold at FF, WNS
     -
     - +3.0 ps
     - -0.8 ps

With the default split, on the same placement, the tree stage read the port
registers of ``clk`` 149.6 ps from the mean at SS and hold at FF -30.4 ps
(runs/021-reset-mend.rst).

A repair of the routed tree was tried once (run 012): the leaf buffers of the
late port registers, and the drivers of sinks with slow clock edges, were
made larger and SLVT, one step at a time, with each step measured at SS and
FF on the platform's wire model for the nets that lost their wires.
That estimate put the latest port register 53.6 ps after the mean, but after
the incremental route the final layout read 88.1 ps at SS and 96.5 ps at FF,
worse than the 73.6 ps of the routed tree it started from, and hold at FF
fell to -60.3 ps.
Resizing a clock buffer changes its footprint, so its nets are routed again
and the buffer may be legalized to a new place; the tree's routed balance
does not survive that.
The step stays in ``flow/repair.tcl`` behind ``REPAIR_CLOCK=1`` and is off
by default.

A threshold swap of the tree's buffers changes no wire, since the three
flavours of a cell share one layout. The setup round on the repaired routes
(``make repair-setup``, ``REPAIR_CLOCK=vt``; with ``POST_ROUTE_REPAIR=slew``
only, since the default chain of run 022 does not run it) therefore traces the port
registers more than 45 ps from the mean at SS or FF up the register tree and
makes every buffer on their paths SLVT at its size, when it feeds at most
1,000 registers. In run 017 that was 17 buffers (11 leaves of the AXI
writer's corner and six branch buffers above them), and the port registers
came within 49.2 ps of the mean at SS and FF in the session's view and
within 50.0 ps (SS) and 48.1 ps (FF) in the final stage's reports; a limit
of 300 registers (14 buffers) left them at 58.8 ps on run 016's routes.
The setup step that follows repairs the setup that the earlier capture
clocks cost.

The clock-pin slew at TT was tried in the same round and taken out again
(runs/017). Its 11 pins sit behind two nets: ``clkbuf_leaf_424_clk_regs``
drives nine registers and the clock pins of two output FIFO macros (50 fF),
and ``clkbuf_5_23_0_clk_regs`` drives one register 91 um away besides its
leaves, which no buffer size brings under 60 ps. A larger leaf buffer and a
move of that register to the nearest leaf changed footprints and pins, so
their nets were routed again, and the final layout read the FIFO macro's
clock 150 ps after the mean at FF (hold -54.0 ps) and the port registers
89.2 ps from the mean, as in run 012.

Clock-pin slew at the tree stage
--------------------------------

Since run 018 the tree stage mends the clock-pin slew itself, before the
timing repair and the route, where a larger buffer or a moved pin costs
no routed balance (``flow/clock_slew.tcl``, called from
``flow/cts_repair.tcl``).
The stage runs in two sessions: ``flow/cts.tcl`` builds the tree and puts
the SRAM clock pins on their leaves, and ``flow/cts_repair.tcl`` reads
that database afresh. In the single session of runs 009 to 017 the wires
of the leaves that the SRAM pins had joined were left out of the estimate
made right after the joins (the output FIFO macros' leaf read under 56 ps
at SS there and 122.7 ps in a session of its own), so the timing repair
after the tree saw those leaves without their wires.

The step reads the slew of every register and clock-gate clock pin at SS
on the placement estimate; the SRAMs' own clock pins load the nets but are
not held to this limit. The flow loads SS and FF only: at SS a BUFx8's
output slew is about 1.5 times that at TT, and the wire's share is the
same at every corner. On run 017's tree the registers that failed at TT
once routed read 122.7 ps (``clkbuf_leaf_424_clk_regs``) and 172.9 ps
(``axi_bready``) on this estimate, and the slowest that passed 76.8 ps, so
the step holds every pin to 70 ps at SS. It grows the net's driving
buffer in its own threshold flavour until the net is within the limit,
and a pin still over it further than 20 um from a branch buffer moves to
the nearest leaf of the same tree.
In run 018 it grew 9 buffers (the FIFO macros' leaf from BUFx8 to
BUFx16f, four other leaves with SRAM clock pins to BUFx10, and
``clkbuf_5_23_0_clk_regs`` to BUFx24) and moved ``axi_bready`` to
``clkbuf_leaf_388_clk_regs``, 47.5 um away; the worst such pin then read
62.1 ps at SS. In a session with the TT libraries on the placement
estimate, the worst register clock pin went from 75.2 ps to 54.7 ps.
The tree stage's figures moved as follows (its own reports):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017's tree (CTS / GRT)
     - Run 018 (CTS / GRT)
   * - Port registers of ``clk`` at SS, furthest from the mean
     - 86.4 / 76.1 ps
     - 79.4 / 70.0 ps
   * - Hold at FF, WNS
     - -11.4 / -5.1 ps
     - -6.3 / -4.2 ps
   * - Setup at SS, WNS
     - +1.4 / -41.8 ps
     - +1.4 / -51.1 ps

On run 018's routed layout sign-off read the clock-pin slew at TT at
60.554 ps on one pin of 24,965 (``axi_awaddr_reg[33]``, behind
``clkbuf_leaf_429_clk_regs``, which also drives the clock pin of the
output FIFO macro ``u_fifo_2`` and which the step grew to BUFx10 at
62.1 ps at SS on the estimate), against 90.2 ps on 10 pins in run 017.
The limit of 70 ps at SS leaves too little margin for that leaf's routed
wire to the macro; the setup round later made it SLVT at its size for the
port registers. The port registers read 48.5 ps from the mean at SS and
47.5 ps at FF in the final stage's reports.

Clock-pin slew at TT after routing
----------------------------------

The tree stage's limit is set at SS on the placement estimate, and the
routed wire of a leaf that also drives an SRAM clock pin can take a pin
past sign-off's 60 ps at TT, as in run 018. The touch-up stage
(``flow/touchup.tcl``, ``make touchup`` and ``make touchup-last``)
therefore reads the clock-pin slew at TT on the extraction of the routed
database it mends, in a session of its own with the TT
libraries (``flow/clock_slew_tt.tcl``; on run 018's final extraction it read
60.55 ps on ``axi_awaddr_reg[33]``, as sign-off did), and lists each clock
net with a register or clock-gate pin at or over 59 ps. The driver of each
listed net grows in its own flavour until the net's worst pin at SS is
under its SS figure scaled by 57.5 ps over its TT figure, since the wire's
share of the slew does not change with the corner.

In run 019 this grew two leaves to BUFx12f: ``clkbuf_leaf_429_clk_regs``
(60.55 ps at TT, 74.4 ps at SS, target 70.6 ps; 67.5 ps after) and
``clkbuf_leaf_249_clk_regs`` (59.57 ps at TT; 66.6 ps at SS after). A
larger buffer changes its footprint, so the leaf net and the branch net
above it are routed again. The first try of the stage let the incremental
global route choose their layers: it takes a leaf clock net as a signal
net and routed ``clknet_leaf_429_clk_regs`` on M2 and M3 (the route stage
had put 49 of its 66 um on M6 and M7) and the branch net ``net11753`` on
M4 and M5 (166 of 173 um on M6 and M7 before). The leaf's registers and the
output FIFO macro ``u_fifo_2`` then took their clock later: hold at FF fell
to -23.3 ps and the port registers went to 69.5 ps from the mean at FF.
The stage now routes its nets globally on M6 and M7 alone; with that, the
final stage read hold at FF +3.8 ps and the port registers within 48.7 ps
of the mean at SS and 47.8 ps at FF, and a TT session on the final
extraction read the worst register or clock-gate clock pin at 57.84 ps
(``u_output_fifo.u_head_gate.u_icg_copy_34``, a leaf the stage did not
touch), the pins of ``clkbuf_leaf_429_clk_regs``'s registers under 50 ps.

A driver that is already the largest buffer cannot grow. The stage then
splits the net: its pins at or over 95% of the SS target move to a copy of
the driver, placed at their centre and fed by the same input net, and both
nets and the branch net above them are routed again. In run 022
``clknet_leaf_364_clk_regs``, a BUFx24 leaf with the clock pins of both
node-buffer macros of one pair (25 fF each) and 16 registers, read
65.37 ps at TT (75.5 ps at SS) on ``nb_wr_index[7]``, at the end of the
wire towards the west macro; 5 pins at or over 63.13 ps at SS moved to
``clkbuf_leaf_364_clk_regs_split`` (BUFx24), and the last touch-up's TT
session on the touch-up's routes read 49.84 ps at worst over all 27,846
register and clock-gate pins. The final stage read the port registers of
``clk`` within 36.7 ps of the mean at SS and 23.2 ps at FF
(runs/022-touchup-chain.rst).
