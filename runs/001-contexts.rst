Run 001: cell count and the number of contexts
==============================================

The first synthesis of the whole design (``make synth``, flow/synth.tcl at the
SS corner, RVT named first) came out at twice the planned size.
The plan expected about 50,000 placed cells with about 17,000 flops, and we
measured about 103,000 cells with 27,000 flops at four contexts.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - Cells
     - Flops
     - Cell area (um2, macros included)
     - Bench ``node_cycles``
     - Full-node interval (cycles)
   * - 4
     - 102,913
     - 27,123
     - 30,685
     - 6.862
     - 8.905
   * - 3
     - 92,879
     - 24,889
     - 29,175
     - 6.917
     - 10.267

The flops are spread over the units rather than held in one place:

- the surface-area pipeline carries each 256-bit record through its stages,
  because the node buffer macro has no partial write (about 4,000 flops);
- the quantizer's hand-off register holds eight records and the parent
  (2,284 bits);
- each context keeps eight 256-bit candidate slots;
- the task queue holds 256 entries of 8 bits.

We set ``CONTEXTS`` to 3, the value within 3 to 5 that comes nearest the
planned 50,000 cells.
The node interval target becomes max(8, 36 / 3) = 12 cycles.
The sustained workload stays link bound at 6.917 cycles a node, and full nodes
of loaded treelets come out at 10.267 cycles, both inside the target.
The locked ``cells`` of 100,000 allows 150,000 synthesized cells, so the size
check is not at risk.

What was not checked: the cell count after placement at three contexts, which
the next placement run gives.
