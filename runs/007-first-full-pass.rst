Run 007: first full pass, clean clone to the first detailed-routing round
=========================================================================

``make`` ran each stage in a clean clone of the repository under
/var/cache, with 8 threads up to the global route and 12 for detailed routing.
The clone started at commit b983fa3 for synthesis to placement and was moved
forward with ``git pull`` before each later stage: c18f804 for the clock tree,
f52fdc5 for the global route and 5e47725 and 3a47fbe for detailed routing.
No pull changed an input of a stage that had already run, and no stage was
redone.
The run did not reach the final database, GDS or ``make signoff``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 94,014 cells, 29,264 um2 with macros
     - 4 min
   * - Floorplan and grid
     - die 343.98 x 171.99 um, 54.0% utilization
     - 2 min
   * - Placement and repair at SS
     - 90,176 cells, setup WNS +0.2 ps (ideal clocks), the same figures and
       HPWL (716,989.7 um) as run 004
     - 75 min
   * - Clock tree and repair at SS and FF
     - 104,339 cells with 1,780 hold cells, setup WNS -6.8 ps and TNS
       -12.8 ps, hold WNS at FF -84.8 ps and TNS -16.8 ns (placement
       parasitics)
     - 25 min
   * - Global route
     - overflow 0, setup WNS -48.6 ps and TNS -1.79 ns, hold WNS at FF
       -46.9 ps and TNS -5.72 ns (route parasitics)
     - 24 min, and 5 for reports
   * - Detailed route
     - 38,804 violations after the first round; not finished
     - 67 min a round

The worst hold paths after the tree end at the write-data pins of the FIFO
macros::

    u_engine.u_assembler.g_slot[5].low[3]/CLK   292.1 (clock arrival at FF, ps)
    hold12569/Y (HB4xp67_ASAP7_75t_R)           418.2
    u_output_fifo.u_fifo_0.u_macro/clk           450.7
    library hold time                             50.0
    slack (VIOLATED)                             -84.8

``u_fifo_0`` hangs on a leaf 9.5 ps from the mean arrival of all registers
that drive its inputs, but the slot registers of the assembler arrive 160 ps
earlier than that leaf, and the same pins end setup paths from the assembler,
so hold repair stopped (RSZ-0064) rather than break setup.

Detailed routing
----------------

The first detailed route ran without a limit on rounds.
Its first round took 67 minutes and peaked at 42.5 GB::

    [INFO DRT-0199]   Number of violations = 38804.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   2158      0    326      0    167      0     45      0     22      0      6
    Metal Spacing       93    881      0   2003      0    314      0    110      0    326      0     52
    Short                0   2348     61    740     23    389     55    184     80    722     54    328
    eolKeepOut           0  12363      0   1124      0    825      0    210      0    120      0     21

The second round ran at about 4 minutes for each tenth of the die, with 43 of
the machine's 47 GB in use, so we stopped it.
Commit 3a47fbe then set ``-droute_end_iter 1`` to stop after the first round,
but with that value the router ran the first round again, exactly as before
(38,804 violations), and went on into the second, which would have ended
after the time left for the final stage and sign-off.
We stopped it there.

Most violations sit on M2 (about 23,300 of 38,804), where the global route put
36% of its capacity at a layer adjustment of 0.25, and most of those are
end-of-line keep-out on M2.

What went unchecked
-------------------

The final database, the extraction, the GDS and every check of
``make signoff`` (timing after extraction in ``func`` and ``shift``, power,
IR, DRC, LVS, the gate-level checks and the own scripts on the final layout)
did not run.
The own scripts ran on earlier stages only: the scan shift fault check on the
placed netlist (chain 5 failed as required), the floorplan check on the CI
placement, and the clock arrival check on the global-route figures (it fails:
520.7 ps mean arrival at SS, 77.3 ps at the furthest port register).

Next
----

* Raise the global-route adjustment on M2 and M3 and judge the first
  detailed-routing round by its violations.
* Find the ``-droute_end_iter`` value that stops after one round, and save a
  database after each round so that a stopped route still gives a layout.
* Register the FIFO write data next to the macros, so their hold and setup no
  longer share pins with the assembler's slot logic (an RTL change with the
  reason above).
* Trace the late leaves of the AXI registers.
