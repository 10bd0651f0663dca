Floorplan
=========

The emitter is one flat block of about 96,000 placed cells and seven SRAM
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
   * - Cells after synthesis
     - 93,342, of which 24,962 flops, 312 clock gates and 9,702 buffers
   * - Cell area after the scan swap (LEF footprints)
     - 15,485 um2
   * - Macros, 4 x 33.25 x 84.0 and 3 x 33.25 x 46.8 um
     - 15,840 um2
   * - Core at 54%
     - 58,010 um2 wanted, 341.82 x 169.83 um taken (629 rows)
   * - Die
     - 343.98 x 171.99 um
   * - Utilization at the floorplan, taps included
     - 54.3%

The die is exactly twice as wide as it is tall.
A margin of 1.08 um (four rows) lies between die and core, so that the pins
sit at the die edge clear of the straps, which end at the core edge.
The die height solves (2h - 2m)(h - 2m) = core area and is rounded to whole
rows, which moves utilization by less than 0.1%.

The plan expected about 9,400 um2 of cells and an outline of 306 x 153 um.
Synthesis gives 1.65 times that area, mostly because the RTL holds 24,962
flops with three contexts against the 17,000 planned with four, so the
outline grew to 344 x 172 um.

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
Rows are cut 2 um around every macro, and the same 2 um is the halo of the
SRAM power grid.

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

We estimate the drop after placement with OpenROAD's analyzer, at SS (0.63 V),
with the macro powers above and the default switching activity of the
analyzer (ESTIMATE).
Sign-off takes the activity of the workload run at TT, so its figure will
differ, but the estimate shows the margin of the grid.

First placement
---------------

(PLACEMENT)
