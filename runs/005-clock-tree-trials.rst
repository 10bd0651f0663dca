Run 005: first clock trees on the placed database
=================================================

Two trials of ``flow/cts.tcl`` ran on the placed database of run 004, with
6 threads, from copies of the flow folder.
A clean clone of commit c18f804 later placed the same netlist again and gave
exactly run 004's figures (HPWL 716,989.7 um after mirroring, 90,176 cells,
setup WNS +0.2 ps), so run 004 placed the committed RTL.

First trial
-----------

The first script hung each SRAM clock pin on the clock-tree leaf nearest to
it and left hold repair to BUFx2 only.
After the tree and setup repair, hold at FF read::

    [INFO RSZ-0046] Found 12687 endpoints with hold violations.
    0 | ... | -122.371 | -65088.273 | head_data[402]/D

The worst paths ran from assembler registers into the write-data pins of the
FIFO macros.
Their nearest leaf lay on the late branch of the register tree in the south
east, where repair of long clock wires had added three buffers, so the macros
were clocked 155 ps after the registers that drive them, against a macro hold
time of 50 ps.
Two FIFO macros had even been hung on leaves of the clock-gate tree, whose
arrival is that of the gates, not of the registers.
We stopped the trial.

Second trial
------------

The leaf search now took only nets that clock flops, and the HB delay cells
were freed for hold repair.
Hold repair inserted 1,753 cells (3.2% area) and stopped short::

    [INFO RSZ-0046] Found 10037 endpoints with hold violations.
    final | 3 | 1753 | 0 | +3.2% | -57.605 | -7719.722 | u_output_fifo.u_fifo_2.u_macro/wd_in[99]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The FIFO macros were still on leaves 40 to 55 um away and 100 to 150 ps later
than their drivers.
Register arrivals at FF spread from 280 to 398 ps, with most between 300
and 360 ps, and the late tail is the south-east branch.

.. list-table::
   :header-rows: 1

   * - Figure (trial 2, placement parasitics)
     - Value
   * - Setup WNS / TNS at SS
     - -11.4 ps / -123.5 ps
   * - Hold WNS / TNS at FF
     - -73.5 ps / -10,165 ps
   * - Mean register arrival, ``clk``, SS / FF
     - 535 ps / 334 ps
   * - Port registers of ``clk``, furthest from the mean, SS / FF
     - 83.4 ps / 62.9 ps
   * - Cells, of them buffers
     - 103,755, 19,654
   * - RVT / LVT / SLVT
     - 35.6% / 64.1% / 0.3%

Fix
---

Each SRAM clock pin now joins the leaf, within 50 um of the pin, whose mean
arrival at SS is closest to the mean arrival at the registers that drive the
macro's inputs.
On the same tree the choice gave gaps of 3.8 to 12.2 ps for six macros and
43.6 ps for ``u_fifo_2``, whose nearby leaves are all on the late branch.
This is the script of the clean run (run 006).

Left open: the late south-east branch, which holds port registers of the AXI
group and breaks the 30 ps bar at the port registers, and the insertion delay
(535 ps at SS) against the 300 ps that doc/clocking.rst budgets.
