Run 008: global-route layers for detailed routing, and the first sign-off
=========================================================================

The run continued run 007 in the same clean clone under /var/cache.
Synthesis, floorplan, grid, placement and clock tree were not redone: their
input stamps still matched at commit 9adb34b.
The global route is the trial copy described below, byte for byte the
``flow/grt.tcl`` of commit 9adb34b, run on the clone's tree database with 6
threads; its database, guides and reports were moved into the clone's
``build/grt`` and the stage's input stamp written for 9adb34b, so that make
did not route again.
Detailed routing ran at 2d40bdd, the final stage, GDS and ``make signoff``
at e167c0c, and ``make ir`` at 6b46a99, each with 12 threads (3 for the
drop estimate).

Global-route layer adjustments
------------------------------

Run 007's first detailed-routing round left about 23,300 of its 38,804
violations on M2, where the global route had reserved a quarter of the
capacity on every layer.
Two copies of ``flow/grt.tcl`` routed the run 007 tree database side by side,
with M2, M3 and M4 to M7 adjusted by 0.6, 0.45 and 0.2 in one and by 0.7, 0.5
and 0.15 in the other.
The first was still in its 23rd extra round against overflow when the second
had finished, and was stopped; the second is the committed ``flow/grt.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.25 on M2 to M7 (run 007)
     - 0.7 / 0.5 / 0.15 (run 008)
   * - M2 demand / use
     - 372,443 / 36.0%
     - 183,688 / 50.8%
   * - M3 demand / use
     - 590,994 / 40.2%
     - 472,446 / 48.4%
   * - M4 demand / use
     - 263,594 / 23.2%
     - 384,727 / 30.4%
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 1,217,650 um
     - 1,194,981 um
   * - Router time
     - 23 min 56 s
     - 14 min 10 s
   * - Setup WNS / TNS at SS (global-route parasitics)
     - -48.6 ps / -1.79 ns
     - -46.3 ps / -0.69 ns
   * - Hold WNS / TNS at FF
     - -46.9 ps / -5.72 ns
     - -43.4 ps / -5.31 ns

Detailed routing
----------------

With the new guides the router's first round took 46 minutes and left 30,055
violations (38,804 in run 007), at a peak of 41.5 GB::

    [INFO DRT-0199]   Number of violations = 30055.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    341      0    286      0    315      0    441      0
    EOL                  0      0    966      0    128      0    205      0     63      0     54      0      8
    Metal Spacing      122      0    404      0   1187      0    443      0    139      0    455      0     43
    Recheck             19      0   4831      0   3380      0   1382      0    714      0    335      0     56
    Short                0      1    597     15    215     17    504     64    335     78    906     50    342
    eolKeepOut           0      0   8616      0    488      0    954      0    291      0    241      0     24

M2 still holds most of them (15,414), mostly end-of-line keep-out, but M2
shorts fell from 2,348 to 597.
The second round ran slower than the first, 10 minutes for each tenth of the
die, with 43 of the machine's 47 GB in use; at that pace the rounds in which
the router rips up every net would have ended after the time left for
extraction, GDS and sign-off.
We stopped it at 30% of the second round, and ``flow/route.tcl`` now stops
after the first round (``-droute_end_iter 0``; the value counts from 0, so run
007's 1 gave two rounds).
The layout goes to sign-off with the violations that round leaves.

The committed route stage then ran from 07:25 to 08:20: pin access 7
minutes, the first round 46 minutes with the same 30,055 violations (the
router repeats itself at a fixed thread count), then fill with 768,569
filler cells.
The router's report lists 28,724 violations after its post-processing.
They crowd the middle band of the die, south of the node-buffer macros
(x 86 to 215 um, y 43 to 86 um), where the collapse unit and its contexts
sit; one 43 um square there holds 3,231 of them.
VDD or VSS is named 3,162 times among their sources.

Final stage and GDS
-------------------

The first final stage stopped after the database, DEF, netlist, SPEF and
timing reports: ``dbWire getLength`` returns a SWIG pointer in Tcl.
Commit e167c0c takes the length from ``report_wire_length``, and the stage
then ran in 8 minutes, and the GDS and picture in 1.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports, extracted)
     - Run 008
   * - Setup WNS / TNS at SS
     - -56.7 ps / -6.27 ns
   * - Hold WNS at SS / FF, TNS at FF
     - -44.5 ps / -61.9 ps, -10.99 ns
   * - Cells (taps, fill and macros aside)
     - 104,339, of them 20,238 buffers; 17,315.8 um2
   * - Vt mix
     - RVT 36.0%, LVT 63.7%, SLVT 0.3%
   * - Mean clk arrival at SS, port registers from the mean
     - 500.9 ps, up to 89.4 ps
   * - Wire length
     - 970,902 um (M2 11%, M3 28%, M4 22%, M5 15%, M6 16%, M7 4%)
   * - Power at SS / FF, default activity
     - 118 mW / 181 mW
   * - Leakage at SS / FF
     - 1.62 mW / 0.94 mW, of which the SRAMs' typical view gives 0.90 mW
       at both

Both of the flow's own SPEF reads warned ``pin axi_wdata[108]:8 not found``
and the like.
The flop that drives each AXI output port carries the port's name (the DEF
has both ``- axi_awaddr\[7\] SDFHx1_ASAP7_75t_R`` and the net
``axi_awaddr[7]``), so a SPEF node ``axi_awaddr[7]:8`` of the port's net reads
as pin ``8`` of that flop, and the node is lost.
Sign-off's own extraction meets the same names (see below).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record NUM_THREADS=12`` ran the sign-off command
at commit e167c0c, from 08:43, in both modes at SS, TT and FF.
It judged every check; the clean clone has no lock to compare, so ``lock``
was N/A there, as in CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, design, bench, coverage, mutants
     - pass
   * - equiv, gatesim, placement, macros, grid, antenna, corners, sdc,
       constrained, exceptions
     - pass (each failed only on its pending row, since removed)
   * - structure
     - 34 constant outputs and 28 unread inputs not listed; passed with
       the entries of commit c29fba0 (``--only structure,crossings``)
   * - crossings
     - 232 crossings without an entry; passed with the same entries
   * - rtl
     - 613 of 23,652 registers' next states differ from the RTL: 107
       disproved, all in ``u_ingest.u_surface_area`` (partial and product
       registers), and 506 unmatched (``nb_wr_data``, ``payload_stage[1]``)
   * - drc
     - 19 of 22 rules fail in 126 of 630 windows, most on M4 (M4.AUX.3
       292, M4.S.1 240, M4.S.2 157)
   * - lvs
     - 692 shorts, VDD to VSS among them
   * - parasitics
     - 591 of 105,580 nets have no or partial parasitics: the output-port
       nets named like their flops
   * - power, ir
     - not run: the parasitics do not fit the layout, for the same cause
   * - slack
     - setup -56.74 ps at SS (408 endpoints, -6.27 ns); hold -44.5 ps at
       SS, -53.5 ps at TT, -61.9 ps at FF (725 endpoints, -10.99 ns)
   * - electrical
     - slew over 0.32 ns on 610 pins at SS (worst 0.627 ns), 149 at TT, 83
       at FF
   * - clocks
     - clk port registers up to 89.4 ps from the mean at SS (96 of 906
       over 58.8 ps); clock slew 137 ps at TT on 51 pins

Worst setup path at SS, the enable of a slot clock gate in context 2::

    0.5942 ^ u_engine.u_collapse.g_context[2].u_context.first_read/CLK
    0.7856 ^ u_engine.u_collapse.g_context[2].u_context.first_read/QN (SDFHx1_ASAP7_75t_R)
    1.3031 ^ place7326/Y (BUFx3_ASAP7_75t_L)
    1.4125 ^ u_engine.u_collapse.g_context[2].u_context.g_slot[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    1.4680 ^ .../u_gate.u_icg/CLK   (clock arrival 292 ps after the edge, 302 ps before the launch flop's)
    -0.0567   slack (VIOLATED)

Worst hold path at FF, a scan input behind the assembler's beat clock gate::

    0.2731 ^ u_engine.u_assembler.beat_offset[5]/CLK (SDFHx1_ASAP7_75t_SL)
    0.3458 v u_engine.u_assembler.outstanding[1]/SI (SDFHx1_ASAP7_75t_R)
    0.3950 ^ u_engine.u_assembler.outstanding[1]/CLK
    -0.0619   slack (VIOLATED)

On both paths the register tree's root runs through seven BUFx12 delay
buffers (``delaybuf_55_clk`` to ``delaybuf_61_clk``, 192 ps at SS),
which the tree builder added to balance the registers against the gated
branches; this is nearly all of the 201 ps by which the mean arrival exceeds its
300 ps budget.

DRC rules that fail (the deck sampled 126 of the die's 630 windows)::

    M2.S.6 2    M3.S.6 1    M4.AUX.3 292    M4.S.1 240    M4.S.2 157
    M5.AUX.3 4  M5.S.2 46   M6.AUX.3 60     M6.S.1 34     M6.S.2 42
    M7.AUX.3 22 M7.S.2 8    and 7 more rules

Static IR drop, the flow's own estimate
--------------------------------------

With sign-off's ir check stopped, ``make ir`` (commit 6b46a99) ran
``analyze_power_grid`` at SS on the final layout, with default activity, the
flow's SPEF (missing the 591 port nets' internal nodes) and the macro powers
of the specification::

    Net              : VDD
    Total power      : 1.34e-01 W
    Average IR drop  : 2.21e-03 V
    Worstcase IR drop: 6.00e-02 V
    Percentage drop  : 9.52 %

    Net              : VSS
    Worstcase IR drop: 8.95e-03 V
    Percentage drop  : 1.42 %

All 310 of the 879,965 VDD nodes that drop more than 3% lie in one row, at
y = 49.95 um and x = 255 to 320 um, just north of the FIFO macros
``u_fifo_1`` and ``u_fifo_2``; the average drop is 0.35%.
That row's rail reaches the grid's upper straps poorly over the macros, which
the placement estimate of run 004 (2.30%) did not show.
This is an estimate beside the sign-off check, not a sign-off figure.

What went unchecked
-------------------

* Power and static IR drop: sign-off's power run stopped on the parasitics,
  so no workload power and no drop were judged; only the flow's own
  estimate above ran.
* The DRC deck ran on 126 of the 630 windows of the die, as the command
  samples them; the other windows were not checked.
* The ``rtl`` check's 107 disproved registers were not traced to a cause.
  ``equiv`` (synthesized against final netlist) and ``gatesim`` (the bench on
  the final netlist) pass, so the difference lies between the RTL and the
  synthesized netlist or in the check's register matching; which of the two
  is not known.
* No timing repair ran after routing.

Next
----

* Give the flops that drive output ports names of their own in synthesis,
  so that SPEF nodes of the ports' nets read, then run power and IR.
* Spread the middle band (placement density or padding there), and let the
  router run its rounds once the band is no denser than the rest.
* Take the seven delay buffers off the register tree's root by balancing the
  gated branches another way, toward the 300 ps budget.
* A post-route repair stage for setup and hold on the routed database.
* Mend the supply of the row north of the FIFO macros (9.52% VDD drop in
  the flow's estimate).
* Trace the ``rtl`` differences in ``u_ingest.u_surface_area``.

Own checks
----------

``make own-checks`` ran after the sign-off command on the same layout:

* Scan shift through all 16 chains of the final netlist passed (3,414
  cycles; chains of 1,642 or 1,643 flops on ``clk`` and 327 on ``cfg_clk``).
* The four-state reset simulation passed (1,999 cycles after reset with no
  unknown control output).
* The Vt mix passed: RVT 36.0%, LVT 63.7%, SLVT 0.3%.
* The clock arrival check failed: mean arrival of ``clk`` 500.9 ps at SS
  against 300 ps, port registers up to 89.4 ps from it at SS and 64.6 ps at
  FF against 30 ps.
* The floorplan check failed, at first on its own reading of the routed DEF:
  it took each ``RECT`` patch for a via and a point (59,162 wires in the
  keep-out) and each via for a layer outside M2 to M7.
  Commit 4b2e814 reads patches and vias as they are and allows M1, as the
  specification puts signals on M1 to M7; on the same DEF it then finds 57
  wire and via shapes in the keep-out, up to 9.9 um deep, which the router's
  first round left, and passes everything else.
