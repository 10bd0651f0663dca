Run 002: first placement at three contexts
==========================================

``make BUILD=build/run2 NUM_THREADS=4 place`` on commit 29bbf53 took the whole
design from synthesis to a detailed placement with stitched scan chains:
timing-driven global placement at a target density of 0.60, repair_design and
repair_timing at SS, then detailed placement.
Clocks are ideal at this stage, and the SDC is the sign-off one (5% derates,
10% on the SRAMs, 35 ps setup uncertainty).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001 (four contexts, 18:15)
     - Run 002 (three contexts)
   * - Cells, taps and macros aside
     - 100,755
     - 89,816
   * - Scan flops
     - 26,890
     - 24,889
   * - Setup WNS at SS, clk
     - +0.004 ns
     - +0.001 ns
   * - Setup TNS at SS
     - 0
     - 0
   * - Worst path delay group (cfg_clk to clk bound)
     - +0.015 ns
     - +0.018 ns
   * - RVT / LVT / SLVT share of cells
     - 25.4 / 74.6 / 0.0%
     - 29.5 / 70.5 / 0.004%

The worst clk path is the select stage of a context, from the candidate slots
through the eight-way area compare to the registered pair index::

    Startpoint: u_engine.u_collapse.context_children[5352]
    Endpoint: u_engine.u_collapse.g_context[0].u_context.read_pair[0]
                                      1108.247   data arrival time
                                      1109.530   data required time
                                         1.283   slack (MET)

The second bound that comes close is the node base crossing from the ring
into the assembler's address register (+18 ps against its 1.176 ns bound).
It is a quasi-static path, sampled two cycles after the enable synchronizer,
and its bound is set for wire length rather than function.

Global placement ended at an overflow of 0.194 after its timing-driven
iterations; repair_design fixed 634 slew and 18 capacitance misses with 2,562
buffers, mostly on the high-fanout enables of the quantizer and the contexts.

What failed or went unchecked
-----------------------------

- The stage script stopped in its cell-count summary after writing the DEF and
  the timing reports (a Tcl error in a ``foreach``), so make removed the
  database; the figures above come from the reports and the DEF, and the
  script has been corrected since.
- Hold was not judged: without a clock tree, the placement reports only SS.
- The clock tree, routing, the FF corner and the power grid's drop are not run
  yet.
