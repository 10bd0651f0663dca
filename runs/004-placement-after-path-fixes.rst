Run 004: placement after the assembler and collapse path changes
================================================================

``make BUILD=build/flow place`` synthesized the work tree at 21:34, after
commit f5f0e4b, and placed it with timing-driven global placement, repair and
detailed placement.
The assembler in that tree may already hold part of a later timing rework
that was not committed, so the run is not tied to one commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 004
   * - Cells after synthesis
     - 92,879
     - 94,014
   * - Placed cells
     - 89,816
     - 90,176
   * - Setup WNS / TNS at SS
     - +0.001 ns / 0
     - +0.0002 ns / 0
   * - Slew, capacitance and fanout misses
     - not reported
     - none
   * - Global-route overflow (5 rounds)
     - not run
     - 112 (M6 61, M4 49)
   * - Drop estimate at SS, default activity
     - not run
     - VDD 2.30%, VSS 1.37%

The worst paths are both in the assembler: ``next_index[0]`` to
``last_address[47]`` (+0.2 ps, a 48-bit sum in one cycle) and
``beat_offset[4]`` to ``fifo_wr_data[687]`` (+3.1 ps).
Before repair_timing, nine endpoints were up to 74 ps short.

Congestion sits between the two node-buffer pairs at 120 to 170 um height,
where only M6 carries east-west wires: the node-buffer write index and data,
the read multiplexer and some context registers.
A write register per treelet at the foot of its channel and soft blockages
over the upper channels are the next changes to try.
The weakest supply row is the first row above the FIFO macros, where the M5
straps stop at the 2 um halo.

What went unchecked: hold (ideal clocks), the FF corner, the clock tree and
routing. The drop figures rest on the SRAMs' typical-only models and are
estimates.
