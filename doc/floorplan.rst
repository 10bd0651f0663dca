Floorplan
=========

The emitter is one flat block of about 104,000 placed cells and seven SRAM
macros in a 2:1 outline.
Records enter on the west edge and nodes leave on the east edge, so the
floorplan follows the data from west to east.
The four node-buffer macros stand along the north edge, the three FIFO macros
along the south edge in the east half, and the logic fills the band between
them.
The scripts in ``flow/`` find every object by query and compute every size
below from the synthesized netlist, so the numbers here are those of the
current RTL.

Outline
-------

We size the core from the first synthesis, after the swap to scan flops,
because the floorplan check holds utilization at the floorplan to 54 +- 1%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis (run 008)
     - 94,007 and seven macros, of which 24,965 flops, 312 clock gates,
       10,441 buffers and 13,004 inverters
   * - Cell area after the scan swap (LEF footprints)
     - 15,525 um2
   * - Macros, 4 x 33.25 x 84.0 and 3 x 33.25 x 46.8 um
     - 15,840 um2
   * - Core at 54%
     - 58,083 um2 wanted, 341.82 x 169.83 um taken (629 rows)
   * - Die
     - 343.98 x 171.99 um
   * - Utilization at the floorplan, taps included
     - 54.4%

The die is exactly twice as wide as it is tall.
A margin of 1.08 um (four rows) lies between die and core, so that the pins
sit at the die edge clear of the straps, which end at the core edge.
The die height solves (2h - 2m)(h - 2m) = core area and is rounded to whole
rows, which moves utilization by less than 0.1%.

The plan expected about 9,400 um2 of cells and an outline of 306 x 153 um.
Synthesis gives 1.65 times that area, mostly because the RTL holds 24,965
flops with three contexts against the 17,000 planned with four, so the
outline grew to 344 x 172 um.

Planned size
~~~~~~~~~~~~

The requirements estimated about 50,000 placed cells.
The RTL synthesizes at ``CONTEXTS`` = 3, the bottom of the accepted range of
3 to 5, to 94,007 standard cells and the seven macros (commit f5f0e4b,
run 008); the reset mend of commit 5b198a2 gives 93,871 in Yosys's count
(run 021).
This is the planned size, 1.9 times the estimate.
The placed design of run 008 holds 104,339 cells after the clock tree and
hold repair, taps, fill and macros aside.

The flat netlist keeps the unit only in the names of its flops, and even
those take the name of the highest net that they drive.
We therefore take the breakdown from a second synthesis of the same RTL, with
the same libraries and mapping, that keeps the hierarchy
(``flow/synth_units.tcl``), and ``scripts/unit_size.py`` sums its report
into the table below.
Areas are Liberty areas before the scan swap, and each unit includes its own
clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Logic
     - Area (um2)
   * - Ingest
     - 831
     - 289
     - 542
     - 123.4
   * - Surface area
     - 18,106
     - 5,536
     - 12,570
     - 2,642.0
   * - Node buffer wrappers
     - 2,730
     - 1,026
     - 1,704
     - 446.7
   * - Collapse engine, shared (arbiters, claim map, hand-off multiplexer)
     - 7,575
     - 325
     - 7,250
     - 975.5
   * - Context 0
     - 10,462
     - 2,232
     - 8,230
     - 1,357.6
   * - Context 1
     - 10,768
     - 2,232
     - 8,536
     - 1,373.5
   * - Context 2
     - 10,768
     - 2,232
     - 8,536
     - 1,373.5
   * - Task queue
     - 5,717
     - 2,082
     - 3,635
     - 1,019.6
   * - Quantizer
     - 25,221
     - 7,474
     - 17,747
     - 3,682.8
   * - Assembler
     - 4,080
     - 1,129
     - 2,951
     - 605.4
   * - Output FIFO
     - 1,660
     - 790
     - 870
     - 274.4
   * - AXI writer
     - 5,634
     - 1,203
     - 4,431
     - 742.6
   * - Configuration ring
     - 1,282
     - 331
     - 951
     - 186.1
   * - Core control
     - 737
     - 222
     - 515
     - 102.4
   * - Synchronizers
     - 60
     - 20
     - 40
     - 8.5
   * - Top level
     - 45
     - 0
     - 45
     - 2.5
   * - Total with the hierarchy kept
     - 105,676
     - 27,123
     - 78,553
     - 14,916.2
   * - Removed by flattening
     - -11,669
     - -2,158
     - -9,511
     - -1,211.5
   * - Flat synthesis, run 008
     - 94,007
     - 24,965
     - 69,042
     - 13,704.7

Flattening lets synthesis drop bits that turn out constant or unread once
the units are merged.
The flat netlist names about 5,430 flops in the quantizer against 7,474
here, so most of the 2,158 flops that it removes are quantizer stages.

The estimate fell short for these reasons:

* A context is about 10,700 cells, where the plan counted 4,500.
  It holds 2,232 flops, mostly its eight candidate slots of one record each
  and the 192-bit parent box.
  Writing two 256-bit children into any of eight slots and the eight-way
  area compare take about 8,500 logic cells, so three contexts come to
  32,000 cells.
* The quantizer is the largest unit.
  It holds a whole node in its hand-off register and pipelines the scale and
  bound encoders, 7,474 flops before flattening.
* The surface-area pipeline is 16 stages deep and carries the record beside
  the arithmetic, so about 3,800 of its 5,536 flops only delay the record.
* The task queue keeps 256 entries of 8 bits in flops, each entry with its
  own clock gate (2,082 flops and 256 of the 312 clock gates).
* The 512-bit pair read and the 512-bit AXI data path add registers of that
  width, 1,026 flops in the node buffer wrappers and 1,203 in the AXI
  writer.

In all the RTL holds 24,965 flops at three contexts, where the plan counted
17,000 at four, and 2.8 logic cells for each flop.

Placement and the clock tree change the count again.
Timing-driven placement rebuffers the netlist and removes 10,331 of the
10,441 synthesis buffers, and the scan stitch removes 16 tie cells, so
83,660 of the placed cells come from synthesis.
The other 20,679 are buffers, inverters and delay cells that the flow adds.
``flow/buffer_report.tcl`` sorts every buffer, inverter and delay cell by
purpose, tracing the clock and scan-enable trees from their ports and
reading the rest from the names that Yosys and OpenROAD give them.
On the final database of run 008, and of run 011 after the spread placement
and the gate-copy tree:

.. list-table::
   :header-rows: 1

   * - Purpose
     - Run 008 cells
     - Run 008 area (um2)
     - Run 011 cells
     - Run 011 area (um2)
   * - Synthesis
     - 13,114
     - 581.2
     - 13,178
     - 584.2
   * - Clock tree, with dummy loads and latency buffers
     - 3,384
     - 660.5
     - 1,488
     - 266.2
   * - Scan-enable tree
     - 959
     - 307.4
     - 1,141
     - 123.5
   * - Port buffers
     - 927
     - 67.6
     - 927
     - 67.6
   * - Slew, capacitance and fanout repair
     - 4,630
     - 407.6
     - 5,379
     - 502.5
   * - Setup repair
     - 6
     - 0.4
     - 8
     - 0.6
   * - Hold repair
     - 10,773
     - 1,092.5
     - 6,739
     - 680.7
   * - Other
     - 0
     - 0.0
     - 0
     - 0.0
   * - Total
     - 33,793
     - 3,117.2
     - 28,860
     - 2,225.3

In run 008 the total holds 33,618 BUF, INV and HB cells and 175 CKINVDC
dummy loads of the clock tree, and in run 011 28,826 and 34.
Hold repair was the largest share in run 008, one placed cell in ten; the
tree without delay buffers at its root took it down by 4,034 cells in run
011, and the tree itself by 1,896.
The post-route hold repair of run 015 adds 63 hold buffers to run 011's
count (102,128 placed cells, 15,761 of them buffers, on its final
database); the table was not drawn again for it.

Keep-out
--------

The keep-out is a 24 x 24 um square centred at 40% of the core width and 60%
of its height.

* Centre: x = 1.08 + 0.4 x 341.82 = 137.808 um, y = 1.08 + 0.6 x 169.83 =
  102.978 um.
* Square: x 125.808 to 149.808 um, y 90.978 to 114.978 um.

The rows under it are cut at whole sites, a placement blockage covers it, and
every routing layer from M1 to Pad carries an obstruction over it.
pdngen leaves obstructed areas empty, so no strap or via is drawn there.

A cell may stand against the keep-out's edge. In run 018 two cells that the
post-route repairs had put 0.15 um from its west edge, at the end of nets
that come round the keep-out, had their input pins reached by M4 wire ends
0.061 um from the obstruction, which the router left as spacing
violations. The touch-up stage (``flow/touchup.tcl``) moves every cell of a
net with a router violation that stands within 1 um of an obstruction out
of that band, behind a placement blockage over the obstruction grown by
1 um for the legalizer alone; in run 019 it moved those two cells about
0.9 um west and their nets routed without a violation.

Macros
------

All seven macros have their pins on the left edge on M4 in R0.
Each pair of node-buffer macros faces a 25 um channel, so the west macro of
a pair is mirrored (MY).
The pairs stand 5 um clear of the keep-out, which then falls in the gap
between them, and the logic band below the macros stays whole.

The FIFO macros stand flush with the south edge, 20 um from the east edge of
the core, which leaves a strip for the AXI writer and its pins.
``u_fifo_0`` and ``u_fifo_1`` face a 20 um channel, and ``u_fifo_2`` stands
back to back with ``u_fifo_1`` and faces the strip.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - x (um)
     - y (um)
   * - ``u_nb_t0_even``
     - fakeram7_256x256
     - MY
     - 29.308 to 62.558
     - 86.880 to 170.880
   * - ``u_nb_t0_odd``
     - fakeram7_256x256
     - R0
     - 87.558 to 120.808
     - 86.880 to 170.880
   * - ``u_nb_t1_even``
     - fakeram7_256x256
     - MY
     - 154.808 to 188.058
     - 86.880 to 170.880
   * - ``u_nb_t1_odd``
     - fakeram7_256x256
     - R0
     - 213.058 to 246.308
     - 86.880 to 170.880
   * - ``u_fifo_0``
     - fakeram7_64x256
     - MY
     - 203.150 to 236.400
     - 1.104 to 47.904
   * - ``u_fifo_1``
     - fakeram7_64x256
     - R0
     - 256.400 to 289.650
     - 1.104 to 47.904
   * - ``u_fifo_2``
     - fakeram7_64x256
     - MY
     - 289.650 to 322.900
     - 1.104 to 47.904

``place_macro`` puts each macro on the M4 track grid (y a multiple of 48 nm),
so the north macros end 30 nm below the core edge and the south macros start
24 nm above it.
Rows are cut 2 um around every macro, and the SRAM power grid has a halo of
1 um, so the core straps reach the first rail beside each macro.

The areas left between the macros are:

* west of the treelet 0 pair, 28 x 84 um, for the ingest beside the link pins;
* the gap between the pairs, 34 um wide, with 56 um above the keep-out for
  the ring under its pins;
* the north-east corner, 97 x 84 um, for the hand-off register, the quantizer
  and the assembler;
* the band under the node buffer, 86 um tall, for the contexts, with the read
  registers at the foot of each channel;
* the band between the FIFO macros and the node buffer in the east, 39 um
  tall.

Pins
----

Pins sit on tracks at an even pitch, in port order, and at least four tracks
apart.
An edge takes a second layer (M6 beside M4, M7 beside M5) only when one layer
would put them closer.
Each edge keeps 2 um clear at its ends.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pitch
   * - west
     - ``clk``, ``rst_n``, ``bn_*``
     - 261
     - M4
     - 0.624 um (13 tracks)
   * - east
     - ``axi_*``
     - 666
     - M4
     - 0.240 um (5 tracks)
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``ring_*``
     - 69
     - M5
     - 0.432 um (9 tracks), between the two pairs
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - 5.808 um, west of the FIFO macros

The AXI edge is the tight one.
Its 165.83 um give 0.249 um a pin, which rounds down to five M4 tracks
(0.240 um), so the 666 pins take 159.8 um on M4 alone.
A second layer would be needed only below 128 um of edge (666 x 0.192 um).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps, vertical, also over the SRAMs
     - 0.12 um
     - 5.4 um
   * - M6
     - straps, horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - straps, vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - straps and supply pins, horizontal
     - 1.6 um
     - 21.6 um
   * - M9
     - straps and supply pins, vertical
     - 1.6 um
     - 21.6 um

* The rails reach M5 through via stacks at every strap, at most 2.7 um from
  any cell.
* The SRAM supply pins are M4 bars across each macro. M5 straps of the macro
  grid cross them and meet the M6 straps above the macro.
* M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um, which
  keeps the V6 and V8 arrays at the spacing of the DRC deck.
* The straps take about 7% of the M5 tracks, 14% of M6 and 12% of M7.
  Signals keep M2 to M7, and nothing but supply uses M8 and M9.

IR budget
---------

The limit is 3% of the supply on each rail, 21 mV at 0.7 V, and the top
level's drop adds to the block's.
The macros draw 6 mW for each 256x256 and 3 mW for each 64x256, 33 mW in all.

* The block is fed over its M8 and M9 straps, which cover it at a 21.6 um
  pitch, so current runs at most about 11 um sideways on the top layers before
  it drops through the via stacks.
* A 256x256 macro draws about 9.5 mA at 0.63 V. Its own grid crosses the 110
  VDD bars of the macro with six M5 straps, and each strap meets the M6 straps
  above the macro every 5.4 um.
* A row draws its current from the M5 straps on both sides, so no cell is more
  than 2.7 um of rail from a via stack.

We estimate the drop after placement with OpenROAD's analyzer at SS
(0.63 V), with the macro powers above and the analyzer's default switching
activity, 95.5 mW in all (run 009).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - VDD
     - 9.4 mV (1.50%)
     - ingest, around (31, 34) um
   * - VSS
     - 9.2 mV (1.47%)
     - the same cells

Until run 008 the worst VDD row was the first one above the FIFO macros
(9.52% on the final layout of run 008).
The macro grid's halo of 2 um stopped the M5 straps of the core grid short
of that row, so its rails were fed only from the ends of the row.
The halo is now 1 um, which lets the core straps reach the row, and the worst
drop moved to the busiest cells of the ingest.
Sign-off takes the activity of the workload run at TT, so its figure will
differ.
These figures rest on the typical-only SRAM models and are estimates.

Placement
---------

Global placement runs at a target density of 0.55 with a padding of one site
on each side of every cell, timing-driven and routability-driven.
Run 008 placed at 0.60, which packed the collapse unit into the band under
the node buffer while the north-east and south-west of the core stayed nearly
empty, and its first routing round left 3,231 violations in one 43 um square
there.
The free core is only about 41% filled by cells, so 0.55 still spreads them
over most of it.
The routability pass stopped at its fourth round without reaching its
target (overflowing tiles 2.1%, top 1% congestion 1.14) and kept its least
congested snapshot.
The scan-enable pins wait on an undriven net through global placement, so
that repair does not buffer a 25,000-pin net with no timing, and get their
own tree of buffers after the chains are stitched.

The figures below are from run 009, placed with the SDC of mode ``func`` at
SS, with scan flops, clock gates, 5% OCV, 35 ps of uncertainty and ideal
clocks.
The flow writes the layout picture to ``place/place.png`` in its build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps aside)
     - 90,673, of which 24,965 scan flops
   * - Cell area
     - 15,401 um2
   * - Utilization with taps and macros
     - 54%
   * - Vt mix
     - RVT 29.5%, LVT 70.4%, SLVT 0.0%
   * - Setup WNS and TNS at SS
     - +10.8 ps, 0 ps
   * - Global route estimate overflow (five rounds)
     - 144 (M6 128, M4 16), usage 23.7%
   * - Wire length (global route estimate)
     - 1.13 m
   * - Scan chains
     - 15 of 1,642 or 1,643 flops on ``clk``, one of 327 on ``cfg_clk``
   * - Run time
     - 53 min with 8 threads, 3.7 GB

The estimate's overflow lies along the west edge of ``u_nb_t1_even`` (x 154
to 184 um, y 107 to 154 um), where the wires of the node buffer's write port
reach the macro's pins.
After the clock tree the stage's own global route (``flow/grt.tcl``, with its
layer adjustments) ends with no overflow (run 009).

Density
~~~~~~~

* The ingest fills the west column and the area west of the treelet 0 pair.
* The collapse engine fills the band under the pairs from the ingest to
  the middle of the core and, at density 0.55, reaches down to the south
  edge west of the FIFO macros. Its read path climbs into both channels, with
  the node-buffer logic beside the macros.
* The quantizer sits in the band east of the middle, next to ``u_fifo_0``,
  and the assembler lies in the FIFO channel and along the top of the FIFO
  macros.
* The AXI writer fills the east strip.
* The task queue, 256 entries of 8 bits, takes most of the north-east corner
  that the plan gave to the hand-off register, the quantizer and the
  assembler. The ring logic lies at the west end of that corner, about 100 um
  east of its pins.

Congestion
~~~~~~~~~~

In the first placement (run 004), all but three of the 109 overflowing cells
of the global route lay between
x 140 and 200 um and y 100 and 180 um, over ``u_nb_t1_even`` and beside the
keep-out, and run 009's estimate still puts most of its overflow there.
Between the node-buffer macros the keep-out blocks every layer, and over them
M1 to M4 are blocked, so east-west wires at that height have only M6, which
the straps already take 14% of.
The nets there run from the treelet 0 pair to the treelet 1 pair at y 120 to
170 um:

* the write index and data of the node buffer, which reach the pins of all
  four macros along their whole height;
* the read multiplexer of the two pairs and some of the contexts' candidate
  registers that the placer has put high up in the channels.

The overflow is small, but it marks the first place to relieve.
A copy of the write register for each treelet at the foot of its channel,
and soft blockages over the upper half of the channels, would keep that
traffic in the band below, where every layer is free and where the plan puts
the read registers.

Worst paths
~~~~~~~~~~~

In the first placement (run 004), nine endpoints missed setup by up to
74 ps before timing repair.
One round of ``repair_timing`` at SS closed them by moving 18 cells to a
faster Vt and upsizing one.
The worst paths left are in the assembler:

* the address of a node from its index (``next_index[0]`` to
  ``last_address[47]``, +0.2 ps), a 48-bit sum in one cycle;
* the offset of a beat to the address field of a FIFO entry
  (``beat_offset[4]`` to ``fifo_wr_data[687]``, +3.1 ps).

The crossing paths, now ending at the assembler's own copy of the node base,
have 902 ps to spare against their 1.176 ns bound, and the ring's own paths
over 5 ns.
Hold is not judged here, as the clocks are still ideal.
