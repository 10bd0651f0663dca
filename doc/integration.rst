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

Outline and keep-out
--------------------

The outline is a 2:1 rectangle with its long side east-west.
It is sized from the first synthesis at 54% starting utilization.
The plan counts 15,840 um2 of macros and about 9,400 um2 of cells, which gives
about 46,700 um2, or 306 x 153 um.
The LEF gives the final size.

A square of 24 x 24 um is kept free on all layers for the top level's process
and thermal monitor.
It is centred at 40% of the width and 60% of the height, which on the planned
outline covers about x 110 to 134 um and y 80 to 104 um.
The block places no cell, wire or power strap there, and the LEF must show the
square free of obstruction.

The block reserves no route into the square.
The monitor's signals and supply would have to cross the block, whose M1 to M7
carry its signals and whose M8 and M9 carry its supply straps.
As planned, the block leaves the monitor no way in.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``clk``, ``rst_n``, ``bn_valid``, ``bn_ready``, ``bn_last``,
       ``bn_data[255:0]``
     - 261
   * - east
     - ``axi_*`` (AW, W and B channels)
     - 666
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``ring_in[31:0]``, ``ring_out[31:0]``,
       ``ring_shift``, ``ring_capture``, ``ring_update``
     - 69
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34

The pin layers and positions are in the LEF.

Power
-----

``VDD`` and ``VSS`` come out as straps on M8 and M9, which are the block's
supply pins.
The top level's grid connects to them there.
The block's signals stay on M1 to M7, and the top level routes no signal over
the block.

The static drop limit is 3% of the supply on each rail, and the drops of the
levels add.
The block's own drop, measured from its M8 and M9 pins, counts against those
3%, and the top level's grid may take only what is left on each rail.
At the typical corner (0.7 V) the whole budget is 21 mV.
The block's drop is computed from the power of its workload run, with 6 mW
added for each 256x256 macro and 3 mW for each 64x256 macro, 33 mW for the
seven.

Clocks and resets
-----------------

* ``clk`` runs at 850 MHz (1.176 ns) and enters on the west edge.
* ``cfg_clk`` runs at 100 MHz and enters on the north edge.
  It is asynchronous to ``clk``.
* Both clocks run at 10 ns in scan shift.
* Both clocks must run while either reset is asserted, because the block uses
  its resets synchronously.
* At power-up ``rst_n`` and ``cfg_rst_n`` must be asserted together, for at
  least the time that the clocking notes give.
  This is the only time that the AXI writer is cleared.
* The builder shares ``rst_n`` with the emitter.
* A core reset alone keeps the configuration, and the block enables itself
  again from the ring's registers.
  The AXI writer finishes its bursts through it, so the fabric port must not be
  reset with ``rst_n`` alone.
* A ring reset alone acts as a disable.
* Both resets asserted together clear the AXI writer, even with bursts in
  flight, so the fabric port must then be reset as well.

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
* The configuration changes only while ``enable`` is 0.
  To move a block to a new base, one update clears its ``enable``, and a second
  writes the base and index and sets ``enable`` again.
  The block starts on the new base once its earlier treelets have finished.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay, in and out
     - Left inside the block
   * - binary-node link (``bn_*``)
     - ``clk``
     - 470 ps
     - 671 ps
   * - AXI4 write (``axi_*``)
     - ``clk``
     - 590 ps
     - 551 ps
   * - configuration ring (``ring_*``)
     - ``cfg_clk``
     - 4 ns
     - 5.965 ns

The share left inside the block is the period less the external delay and the
35 ps of setup uncertainty.
Minimum external delays are 0.
Delays count from the mean clock arrival at the block's port registers.
The Liberty views include the block's clock insertion delay in their arcs, so
the top level reads the port timing from the clock pins.

The ring ports are registered on both sides, and the hop between two blocks is
register to register on ``cfg_clk``.
The top level closes hold on these hops with the ``cfg_clk`` skew that it builds
between the blocks.

The scan ports are timed in ``shift`` alone.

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
* ``axi_bready`` is high except while both resets are asserted.
* A response other than OKAY sets ``error_response``, and the node is not sent
  again.

At the target of one node in 9 cycles, a block writes 94 million nodes a second,
or 7.6 GB/s of node data, and the W channel is busy in 2 cycles out of 9.
At one node in 8 cycles (five contexts) this becomes 106 million nodes and
8.5 GB/s.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout
   * - LEF
     - outline, pins, obstructions and the keep-out
   * - Netlist
     - Verilog of the final layout, with scan
   * - Liberty, SS
     - 0.63 V, 100 C
   * - Liberty, FF
     - fast corner, for hold
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints of ``func`` and ``shift``

``make`` builds them under ``build/``.
Each Liberty view is written in a session that loads its corner alone, to avoid
the fast view taking the slow corner's clock-to-output.

Estimates
---------

The seven macros have a typical Liberty view only (218 ps clock to output),
which is used at SS and at FF with a 10% derate.
Figures that rest on it are estimates:

* setup and hold slack on paths into and out of the macros, at both corners,
* Liberty arcs of any port whose path passes a macro,
* the macros' share of power, which the fixed 6 mW and 3 mW figures stand in
  for, and the drop that follows from it.

The cell count of about 50,000 and the outline above are estimates until the
first synthesis.
