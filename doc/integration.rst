Integration notes
=================

The node emitter is handed over as one flat hard macro, ``bvh_emitter``, in
ASAP7.
The GPU places eight of them, one per shader engine.
Each sits between its hierarchy builder, which drives the binary-node link on
the west edge, and the memory fabric, which takes the AXI4 writes on the east
edge.
The configuration rings of the eight blocks are chained along their north
edges.
The level is signed off on run 019's final database (``signoff run
signoff/bvh.toml``: SIGNOFF PASS), and the figures below name the run that
made them. The delivered database is the leakage ECO's on run 019's final
database, from which the views are written.

Outline and keep-out
--------------------

The outline is a 2:1 rectangle with its long side east-west, 343.98 x
171.99 um (runs 007 to 011).
It was sized from the first synthesis at 54% starting utilization, as
``doc/floorplan.rst`` derives.

A square of 24 x 24 um is kept for the top level's process and thermal
monitor.
It is centred at 40% of the core width and 60% of its height, at x 125.808 to
149.808 um and y 90.978 to 114.978 um from the block's origin.
The block places no cell, power strap or via there, and the floorplan check
finds no shape of any layer inside it on the final layout of run 019.

The LEF obstructs the square on every layer, so that no tool of the top level
places or routes there by accident.
The top level may put the monitor in it and nothing else.
The monitor is placed by script as a fixed instance, and the overlap with the
block must be allowed for that instance alone.
The block reserves no route into the square.
The monitor's signals and supply would have to cross the block, whose M1 to
M7 carry its signals and whose M8 and M9 carry its supply straps, so as
planned the block leaves the monitor no way in.

Pins
----

Pins sit at the die edge on tracks at an even pitch, in the order below, and
each edge keeps 2 um clear at its ends.
The west edge runs from south to north, the north and south edges from west
to east, and the east edge from south to north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - Layer, pitch
   * - west
     - ``bn_valid``, ``bn_ready``, ``bn_last``, ``bn_data[0]`` to
       ``bn_data[127]``, ``clk``, ``rst_n``, ``bn_data[128]`` to
       ``bn_data[255]``
     - 261
     - M4, 0.624 um
   * - east
     - AW channel, then W, then B, each in the alphabetical order of its
       signals (``axi_awaddr[0]`` first, ``axi_bvalid`` last)
     - 666
     - M4, 0.240 um
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``ring_capture``, ``ring_in[0]`` to
       ``ring_in[31]``, ``ring_out[0]`` to ``ring_out[31]``, ``ring_shift``,
       ``ring_update``, between the two node-buffer pairs (x 123.1 to
       152.5 um)
     - 69
     - M5, 0.432 um
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``, west of the FIFO macros (x 6.3 to
       198.0 um)
     - 34
     - M5, 5.808 um

The LEF gives every pin's exact position.

Power
-----

``VDD`` and ``VSS`` are the block's supply pins, as straps on M8 and M9.
The top level's grid connects to them there.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Extent
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um
     - x 1.08 to 342.90 um
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - y 1.07 to 170.92 um

The straps stop at the keep-out, so those that cross it are cut in two.
Below them the block's own grid runs down through M7, M6 and M5 to the M1 and
M2 rails, as ``doc/floorplan.rst`` gives.
The block's signals stay on M1 to M7, and the top level routes no signal over
the block.

IR-drop budget
~~~~~~~~~~~~~~

The specification limits the static drop to 3% of the supply on each rail.
The drops of the block and of the top level's grid and bumps add, so the
3% is divided between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of each rail
     - At 0.7 V
   * - block, from its M8 and M9 pins to any cell or macro
     - 2.0%
     - 14 mV
   * - top level, from the bumps to the block's M8 and M9 pins
     - 1.0%
     - 7 mV

The block takes the larger share because its current passes down through
nine layers of grid to the cell rails, while the top level's passes only from
the bumps over its own straps to the block's pins.
The block's drop is measured with the grid fed over all its top straps, the
default of both the flow's analyzer and sign-off, which stands for a top
level that holds every point of the pins at the supply.
Sign-off computes the drop from the power of the workload run at TT, with
6 mW for each 256x256 macro and 3 mW for each 64x256 macro, 33 mW for the
seven.
On the final layout of run 019 the block draws 87.26 mW at that activity
and drops 5.49 mV (0.79%) on VDD and 5.96 mV (0.85%) on VSS, well within
its 2% share (run 011: 6.06 and 6.08 mV).
The worst points lie in the west of the middle band, at a branch buffer of
the clock tree at (85.0, 133.7) um on VDD and (85.0, 133.4) um on VSS.
These figures rest on the macros' fixed powers and typical-only models, so
they are estimates.

Clocks and resets
-----------------

* ``clk`` runs at 850 MHz (1.176 ns) and enters on the west edge.
* ``cfg_clk`` runs at 100 MHz and enters on the north edge.
  It is asynchronous to ``clk``.
* Both clocks run at 10 ns in scan shift.
* Both clocks must run while either reset is asserted, because the block uses
  its resets synchronously.
* At power-up ``rst_n`` and ``cfg_rst_n`` must be asserted together for at
  least four ``cfg_clk`` periods (40 ns) with both clocks running.
  This is the only time that the AXI writer is cleared.
* Afterwards each pin must be held low for at least four rising edges of its
  own clock.
  The logic behind a pin leaves reset on the second rising edge of its clock
  after the pin rises, and the ring takes a strobe from the third.
* The builder shares ``rst_n`` with the emitter.
* A core reset alone keeps the configuration, and the block enables itself
  again from the ring's registers.
  The AXI writer finishes its bursts through it, so the fabric port must not be
  reset with ``rst_n`` alone.
* A ring reset alone acts as a disable.
* Both resets asserted together clear the AXI writer, even with bursts in
  flight, so the fabric port must then be reset as well.

The top level's clock tree must clock the registers that face the block at
the block's mean clock arrival, because the port budgets count from it.
The mean arrival is written beside each Liberty view.
For run 019's delivered database, without a driving cell on the clock pins
(``build/views/bvh_emitter_ss_clocks.txt`` and its FF twin):

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS
     - Mean arrival at FF
   * - ``clk``
     - 324.4 ps
     - 207.6 ps
   * - ``cfg_clk``
     - 165.1 ps
     - 105.1 ps

With the SDC's driving cells the mean arrival of ``clk`` is 341.5 ps at SS,
within the 400 ps budget of ``doc/clocking.rst``, and the port registers of
``clk`` lie within 48.7 ps of the mean at SS, 47.2 ps at TT and 47.8 ps at
FF against 58.8 ps (sign-off, run 019; run 011 had 73.6 ps at SS).

Configuration ring
------------------

The rings of the eight blocks form one daisy chain on ``cfg_clk``.
Each block's ``ring_out`` drives the next block's ``ring_in``, and
``ring_shift``, ``ring_capture`` and ``ring_update`` go to all eight.
Each block holds six 32-bit stages, 48 in the chain.

* A write is 48 shifts (480 ns) and one update.
  The first word shifted in ends in stage 5 of the last block of the chain, and
  the last word in stage 0 (``control``) of the first.
* A read is one capture and 48 shifts.
  ``ring_out`` of the last block shows its stage 5 right after the capture.
* A read and a write can share the same 48 shifts, taking old words out of
  ``ring_out`` while new ones go in.
* An update writes all eight blocks.
  To change one block, shift back the other blocks' words as a capture read
  them.
* An update changes the base and index only while ``enable`` is 0.
  To move a block to a new base, one update clears its ``enable``, and a second
  writes the base and index and sets ``enable`` again.
  The block starts on the new base once its earlier treelets have finished.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay in ``func``, in and out
     - Left inside the block in ``func``
     - External delay in ``shift``
   * - binary-node link (``bn_*``)
     - ``clk``
     - 470 ps
     - 671 ps
     - 470 ps
   * - AXI4 write (``axi_*``)
     - ``clk``
     - 590 ps
     - 551 ps
     - 590 ps
   * - configuration ring (``ring_*``)
     - ``cfg_clk``
     - 4 ns
     - 5.965 ns
     - 4 ns
   * - scan chains 0 to 14 (``scan_in``, ``scan_out``)
     - ``clk``
     - 588 ps, half a period
     -
     - 4 ns
   * - scan chain 15
     - ``cfg_clk``
     - 4 ns
     -
     - 4 ns

The share left inside the block is the period less the external delay and the
35 ps of setup uncertainty.
Minimum external delays are 0.
Delays count from the mean clock arrival at the block's port registers.
In ``shift`` ``clk`` runs at 10 ns, so the link and AXI budgets leave ample
room there.
The scan ports carry no data in ``func``, and ``scan_en`` and ``test_mode``
are held at 0 there and at 1 in ``shift``.

The ring ports are registered on both sides, and the hop between two blocks is
register to register on ``cfg_clk``.
The top level closes hold on these hops with the ``cfg_clk`` skew that it builds
between the blocks.

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs.
The block bounds the path from each pin to its synchronizers at one core
period (1.176 ns) and gives it no hold check.

Scan
----

The block has 16 scan chains, stitched after placement.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 14
     - ``clk``
     - 1,642 or 1,643
   * - 15
     - ``cfg_clk``
     - 327

The test controller holds ``test_mode`` and ``scan_en`` at 1, runs both clocks
at 10 ns and shifts all chains at once, 1,643 cycles to fill the longest.
Each chain inverts once for every scan flop, whose only output is QN, and the
scan shift check traces the inversion of each.
All 16 chains of run 019's final netlist shifted correctly in 3,414 cycles
(``doc/verification.rst``).

AXI4 use
--------

* All writes use one ID (``awid`` 0), so responses return in order.
* A node is one INCR burst of two 64-byte beats at its line address, with byte
  strobes on its 80 bytes.
* A node whose second line starts on a 4 KB boundary is sent as two single-beat
  bursts, and no burst crosses 4 KB.
* The node base is 64-byte aligned, and addresses are 48 bits.
* Neighbouring nodes share a 64-byte line and write it in separate bursts, so
  the memory must honour the strobes.
* ``axi_bready`` is high except in the AXI writer's reset (both resets
  asserted), over the span that ``doc/interface.rst`` gives.
* A response other than OKAY sets ``error_response``, and the node is not sent
  again.

At the target of one node in 9 cycles, a block writes 94 million nodes a second,
or 7.6 GB/s of node data, and the W channel is busy in 2 cycles out of 9.
At one node in 8 cycles (five contexts) this becomes 106 million nodes and
8.5 GB/s.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the delivered
database, which is the leakage ECO's (``build/eco/bvh_emitter.odb``).
``make views VIEWS_DATABASE=build/final/bvh_emitter.odb`` takes the closed
design instead, whose GDS lies beside it.
The views are build outputs and are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bvh_emitter.gds``
     - layout, copied from beside the database; the SRAMs are empty cells
   * - ``bvh_emitter.lef``
     - outline, pins, supply pins on M8 and M9, one obstruction over the whole
       outline on the implant layers and M1 to M7, and the keep-out square on
       M8, M9 and Pad
   * - ``bvh_emitter.v``
     - Verilog netlist of the layout, with scan, without taps, fill and decap
   * - ``bvh_emitter_ss.lib``, ``bvh_emitter_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, mode ``func``
   * - ``bvh_emitter_ss_clocks.txt``, ``bvh_emitter_ff_clocks.txt``
     - mean clock arrival of ``clk`` and ``cfg_clk`` at the registers
   * - ``bvh_emitter_ss.spef``, ``bvh_emitter_ff.spef``
     - extracted parasitics; the kit has one set of extraction rules, so the
       two hold the same extraction
   * - ``bvh_emitter_func.sdc``, ``bvh_emitter_shift.sdc``
     - the block's constraints of each mode, written out by the timer with the
       reference pin of the port delays spelled out

Each Liberty view is written in an OpenROAD session that loads its corner
alone, because with both corners loaded the fast view takes the slow
corner's clock-to-output.
The session reads the block's SDC without its ``set_driving_cell`` lines, so
that the arcs carry no port driver's delay and the top level times its own.
The models hold the insertion delay in their arcs and give the clock tree
path of each clock pin.
With an ideal clock, OpenSTA moves the block's clock pin back by that clock
tree path, so the check below propagates the clocks from the block's pins.

* The models are of ``func``.
  ``scan_en``, ``test_mode`` and the scan ports have no arcs, nor do the
  constant AXI outputs (``awid``, ``awlen[7:1]``, ``awsize``, ``awburst``,
  ``awlock``, ``awcache``, ``awprot``, ``awqos``, ``awaddr[5:0]``) and the
  inputs that are never read (``bn_data[255:232]``, ``axi_bid``).
* A model cannot carry the 5% derate of the block's own clock tree, so it
  reads more optimistic than the block's flat timing, most on the inputs of
  ``clk``.
  The table compares the check below with flat timing of the netlist, the
  views' SPEF and the block's SDC without drivers, one corner at a time, on
  run 008's layout; it has not been measured again on a later layout.
  The top level must keep that margin on the ports or time the block flat
  with its netlist, SPEF and SDC.
* Every loaded net of the final layout has its parasitics (sign-off's
  parasitics check, runs 011 and 019), since the flops that drive output
  ports are named apart from the ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup at SS, model / flat
     - Hold at SS, model / flat
     - Hold at FF, model / flat
   * - ``bn_valid``
     - 277.6 / 200.2 ps
     - 114.6 / 51.0 ps
     - 66.0 / 27.3 ps
   * - ``axi_awready``
     - 89.0 / 7.6 ps
     - 133.9 / 61.1 ps
     - 49.9 / 6.0 ps
   * - ``axi_bvalid``
     - 144.7 / 65.9 ps
     - 164.0 / 93.5 ps
     - 65.7 / 23.4 ps
   * - ``ring_in[0]``
     - 5,694.5 / 5,661.7 ps
     - 212.4 / 180.0 ps
     - 100.1 / 80.6 ps
   * - ``bn_ready``
     - 161.8 / 156.0 ps
     - 480.6 / 428.1 ps
     - 274.1 / 243.8 ps
   * - ``axi_awaddr[47]``
     - 316.8 / 312.7 ps
     - 219.2 / 196.8 ps
     - 121.9 / 109.2 ps
   * - ``axi_bready``
     - 297.9 / 316.1 ps
     - 232.2 / 190.4 ps
     - 124.2 / 100.9 ps

The models are up to 81 ps optimistic for setup and 73 ps for hold on the
inputs of ``clk``, and up to 52 ps for hold on its outputs.
With the drivers of the SDC, flat setup slack at ``axi_awready`` reads
-0.2 ps at SS.

``make check-views`` reads the LEF and each Liberty view into OpenROAD with
a top of one instance, clocks the outside registers at the block's mean
arrival and times every port against the budgets above at each corner.
It fails on a pin that is in one view and not the other, on a port without an
arc that should have one, and on any negative slack.
``make check-views-fault`` gives it a copy of the SS model in which
``bn_ready`` rises 3 ns after the clock, which it must fail.

On run 019's delivered database the check passed at both corners (run
011's figures in brackets):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``bn_*``
     - 76.6 ps (``bn_ready``; 66.5)
     - 92.1 ps (47.7)
     - 355.5 ps (348.3)
     - 40.8 ps (``bn_data[34]``; 18.3)
   * - ``axi_*``
     - 82.6 ps (``axi_awready``; 80.6)
     - 153.0 ps (145.7)
     - 304.2 ps (302.2)
     - 60.5 ps (57.7)
   * - ``ring_*``
     - 5,269 ps (5,263)
     - 88.2 ps (93.4)
     - 5,572 ps (5,573)
     - 43.4 ps (49.9)

The fault run failed as it must (``FAIL bn setup: bn_ready -2002.7 ps``,
run 011).
A pass shows that the views are whole and agree and that the ports meet
their budgets through the models.
It does not show that they meet them flat, which the comparison above
contradicts at ``axi_awready``.

In run 019 the views' sessions took 20 seconds and 1.3 GB for the LEF and
netlist, 3.2 and 2.0 minutes and 2.6 GB for the SS and FF models with their
SPEF, and 1.6 and 1.4 minutes and up to 3.5 GB for the two SDCs, with 2
threads a session beside the ECO's sign-off (run 011: 4.3 minutes in all
with three sessions at a time).
Run 008's ``bvh_emitter_func.sdc``, read back onto its final layout at SS,
gave that run's sign-off slack (setup -56.7 ps, hold -44.5 ps); this has not
been repeated on a later layout.
No top level has read the views yet.

Estimates
---------

The seven macros have a typical Liberty view only (218 ps clock to output),
which is used at SS and at FF with a 10% derate.
Figures that rest on it are estimates:

* setup and hold slack on paths into and out of the macros, at both corners,
* Liberty arcs of any port whose path passes a macro,
* the macros' share of power, which the fixed 6 mW and 3 mW figures stand in
  for, and the drop that follows from it.
