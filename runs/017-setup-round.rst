Run 017: setup round on the repaired routes
============================================

Run 016 left its slew repair routed with no router violation and 57 pins
over the slew limit, but with setup at SS at -164.0 ps, because 688 of
its buffers were BUFx2 long-wire buffers sized with no wire on their
nets. This run adds a stage after it, ``make repair-setup``, on run 016's
routed database, which the build folder kept (every stage up to the
repair stage stood as runs 014 to 016 built it and was not run again).
The stage extracts the repair stage's database in a session of its own
(``flow/extract.tcl``), runs ``flow/repair.tcl`` on that extraction with
``REPAIR_CLOCK=vt`` and ``REPAIR_STEPS="size setup hold"``, and routes the
nets that changed as the repair stage does. ``POST_ROUTE_REPAIR=slew`` is
the default again, and the final stage reads this stage's database.
Tools: OpenROAD 26Q2, signoff 1.6d, KLayout 0.30.8, on the machine of
runs 014 to 016 (15 cores, 47 GB).

The repair stage's input stamp lists ``flow/repair.tcl``, which this run
changed only where ``REPAIR_CLOCK=vt`` or ``REPAIR_SETUP_SEQUENCE`` is
set; neither is set for the repair stage, so its stamp was renewed by
hand and run 016's repair database was kept rather than rebuilt (67
minutes). A build from an empty folder runs the repair stage with this
run's script.

The steps
---------

The session starts the global router's incremental mode before its first
change, which the setup round of commit 9b5087a lacked (its resizes
crashed in the router's callback, runs/016). Then, on the extracted wires:

- Clock threshold step: the port registers more than 45 ps from the mean
  arrival at SS or FF (119, all in the AXI writer's corner) are traced up
  the register tree, and every buffer on their clock paths that feeds at
  most 1,000 registers goes to SLVT at its size. The flavours share one
  layout, so no cell moves and no clock wire is routed again.
- Size step: the driver of every net over the slew limit gets the next
  larger cell of its function and flavour until the net's pins are within
  90% of the limit, or the largest. No net is added.
- Setup step: ``repair_timing -setup`` with the sequence
  ``sizeup,vt_swap,swap`` (margin 5 ps), which adds no net.
- Hold step: as in run 015 (margin 4 ps).

First try: larger clock buffers and a moved clock pin
-----------------------------------------------------

The first try (commit f0cd53a) also took on the clock-pin slew at TT,
which sign-off holds to 60 ps. Sessions on run 016's final database with
the TT libraries found 11 clock pins over it, behind two nets:

- ``clkbuf_leaf_424_clk_regs`` (BUFx8) drives nine registers of the task
  queue and the clock pins of two output FIFO macros (25 fF each); its
  registers read up to 89.7 ps at TT. BUFx16f in SLVT brought them to
  57.5 ps on the same wires.
- ``clkbuf_5_23_0_clk_regs`` drives twelve leaf buffers and one register,
  ``axi_bready$_DFF_P_``, 91 um away (90.2 ps at TT). Even BUFx24 in
  SLVT left 77.9 ps: the wire's resistance.

The clock step therefore moved that register's clock pin to the nearest
leaf below the same root (``clkbuf_leaf_388_clk_regs``, 47 um) and grew
the drivers of clock pins over 80 ps at SS (the SS to TT ratio of these
pins is 1.23 to 1.41) one size a round: ``clkbuf_leaf_424_clk_regs`` to
BUFx16f and ``clkbuf_leaf_360_clk_regs`` to BUFx10, in SLVT. Threshold
swaps took buffers of up to 300 sinks (14 buffers), which left the port
registers at 58.8 ps from the mean at SS in the session, exactly at the
limit.

The session's own view was good (setup +6.4 ps, hold at FF +4.0 ps, the
worst clock pin 75.8 ps at SS), and the route of its 138 changed nets
ended with no violation. The final stage's extraction was not:

.. list-table::
   :header-rows: 1

   * - Figure (final stage's reports)
     - Run 016
     - First try
   * - Setup at SS, WNS / TNS
     - -164.0 ps / -19.98 ns
     - -4.5 ps / -21.0 ps (8 AXI write-address registers)
   * - Hold at FF
     - -4.1 ps
     - -54.0 ps (TNS -474.9 ps)
   * - ``clk`` port registers from the mean, SS / FF
     - 75.9 / 56.4 ps
     - 89.2 / 82.3 ps
   * - Pins over the slew limit at SS and FF
     - 57
     - 0

The larger clock buffers changed their footprints, so their nets and the
nets that feed them were routed again. Behind the larger
``clkbuf_leaf_424_clk_regs`` the FIFO macro's clock pin read 159.7 ps of
slew and 70.3 ps of wire delay at FF, and arrived at 363.9 ps against a
mean of 214.9 ps; the worst hold path is the assembler's write data into
that macro (-54.0 ps). The same parent net, ``wire11755``, feeds the AXI
writer's leaves, whose registers came 82 ps after the mean at FF. This is
what run 012 showed for the leaves that it made larger: on a routed tree,
a change of footprint on a clock net costs more than it gains. The clock
step now changes thresholds alone, and its swaps go up to 1,000 sinks for
margin at the port registers. The clock-pin slew at TT was left open.

Second try
----------

Commit 2711160, from 15:29 (``make final``, which ran the stage again from
its extraction). The clock threshold step made 17 buffers SLVT (11 leaves
of the AXI writer's corner, ``clkbuf_5_7_0``, ``clkbuf_5_17_0``,
``clkbuf_5_19_0``, ``clkbuf_3_1_0``, ``clkbuf_3_4_0`` and
``clkbuf_2_2_0``), which put the port registers within 49.2 ps of the mean
at SS and FF in the session. The size step found 50 nets over the limit
and made their drivers larger, most of them run 016's BUFx2 long-wire
buffers (up to BUFx24); 14 pins on 14 nets stayed over the limit in the
session's view. The setup step found 198 endpoints and resized 46 cells
(27 larger, 19 threshold swaps), WNS +7.5 ps in the session, and the hold
step added 5 hold buffers. 66 cells were new or of another footprint, and
140 nets lost their wires. The session took 10 minutes.

The route of those nets stopped twice in the router's second round with
``DRT-1231`` on a scan input of the quantizer's hand-off register
(``hand_off_children[1438]/SI``, then ``[414]/SI``), which the first try
had not met; each stop cost about 37 minutes. The stage's loop added each
pin to its list, removed the wires of that cell's nets, and the third try
ended with 2 metal spacing violations between two resized long-wire
buffers' nets (``net19034``, ``net19090``) and macro obstructions. The
second session routed those nets again: 168 violations after its first
round, none after round 12, then fill. The stage took 3 hours 15
minutes, most of it in the four router sessions (47.4 GB at the largest process's peak, which leaves the machine no room for anything else).

Final stage (its own reports, func, test controls at 0):

.. list-table::
   :header-rows: 1

   * - Figure (final stage's reports)
     - Run 015 (delivered)
     - Run 016
     - Run 017
   * - Setup at SS, WNS / TNS
     - +0.7 ps / 0
     - -164.0 ps / -19.98 ns
     - +1.9 ps / 0
   * - Hold at SS / FF
     - +20.0 / +4.1 ps
     - +20.3 / -4.1 ps
     - +14.7 / +3.9 ps
   * - Pins over the slew limit, SS and FF
     - 1,161
     - 57
     - 0
   * - Router violations
     - 1
     - 0
     - 0
   * - ``clk`` port registers from the mean, SS / FF
     - 73.4 / 54.9 ps
     - 75.9 / 56.4 ps
     - 50.0 / 48.1 ps
   * - Cells / buffers
     - 102,128 / 15,761
     - 102,902 / 16,535
     - 102,907 / 16,540

The worst setup path at SS runs from the input ``axi_awready`` into
``axi_awaddr_reg[8]`` (+1.9 ps), the worst hold path at FF between two
context registers of the collapse unit (+3.9 ps).

Sign-off
--------

Only the timing classes were run, ``signoff run signoff/bvh.toml --only
slack,clocks,electrical -j 12`` on the final database from 18:55, since
the full sign-off (93 minutes in run 015) and the leakage ECO with its
sign-off did not fit in the time left:

- slack: PASS, 36 of 36 items, in both modes at SS, TT and FF. The worst
  setup path of ``clk`` at SS is ``axi_awready`` into ``axi_awaddr_reg[6]``
  at +0.2 ps, the worst hold path at FF ``context_children[4908]`` into
  ``context_children[5935]`` at +3.9 ps (``runs/017-paths.txt``).
- electrical: every slew, capacitance and fanout item passed (13 of 13)
  in both modes at SS, TT and FF; the class failed only on its pending
  row, under which nothing fails, and this run's commit removes that row.
- clocks: 14 of 16 items passed. The port registers pass at SS, TT and
  FF; the clock-pin slew at TT fails in both modes, 90.2 ps at
  ``axi_bready$_DFF_P_/CLK`` against 60 ps, on 10 of 24,965 pins (11 in
  run 015), the two nets described above.

The run ended SIGNOFF FAIL (electrical on its pending row, clocks open)
at 19:37, after 42 minutes.

Own checks on the final layout: the clock arrival check passes (mean
342.8 ps at SS, port registers within 50.0 ps at SS and 48.1 ps at FF),
so its pending row is removed; the floorplan check and the Vt check
(SLVT 0.9%) pass. The scan shift and the four-state reset simulation of
the final netlist were not run.

What stays open
---------------

- The full sign-off of run 017's database (routing, DRC, LVS, IR drop,
  equivalence and the rest), the leakage ECO on it and its sign-off, and
  the views were not run; the delivered sign-off, ECO and views stay run
  015's. The routing row stays in ``signoff/pending`` until sign-off's
  routing check has read this run's routes.
- The clock-pin slew at TT (two nets, above) needs a change that does not
  route a clock net again, or a tree built with it from the start.
- The router's ``DRT-1231`` stops cost two of the stage's four router
  sessions; the pins were scan inputs of the quantizer's hand-off
  register, next to cells that the stage resized.
