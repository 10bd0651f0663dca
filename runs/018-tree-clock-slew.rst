Run 018: clock-pin slew mended at the tree stage, rebuilt from placement
========================================================================

The machine was replaced again and the build folder lost. The level was
rebuilt from an empty build folder (``make repair NUM_THREADS=8`` from
20:34, on commit d4dded5 with the change of 820d88a). Synthesis,
floorplan and grid took 3 minutes and placement 27; placement repeated
runs 011 and 014 to the last digit (setup +10.8 ps, 90,673 cells), and
so did the tree stage (setup +1.4 ps, hold at FF -11.4 ps, port
registers 86.4 ps from the mean at SS) and global route (setup
-41.8 ps, no overflow). That rebuild's detailed route was stopped after
about 12 minutes, when the tree stage's change below was ready, so run
017's database was not rebuilt.
Tools: OpenROAD 26Q2, signoff 1.6d, KLayout 0.30.8, on a machine of 15
cores and 47 GB (NUM_THREADS=8, 14 router threads).

The change (commit 22164e8)
---------------------------

Run 017 left the clock-pin slew at TT open: 90.2 ps against 60 ps on 10
register clock pins behind two nets, ``clkbuf_leaf_424_clk_regs`` (a BUFx8
leaf that also drives the clock pins of two output FIFO macros) and
``clkbuf_5_23_0_clk_regs``, which drives ``axi_bready$_DFF_P_`` 91 um
away. Mending them after routing routed clock nets again and broke hold
(runs 012 and 017). This run mends them at the tree stage, before the
timing repair and the route (``doc/clocking.rst``):

- The stage now runs in two sessions. ``flow/cts.tcl`` builds the tree and
  puts the SRAM clock pins on their leaves (unchanged) and writes
  ``leaves.odb``; ``flow/cts_repair.tcl`` reads it afresh. Sessions on the
  experiment's databases showed why: in the single session, the estimate
  made right after the SRAM pins joined their leaves, before the timer had
  seen them, left those leaves without their wires for the rest of the
  session. The FIFO macros' leaf read under 56 ps at SS there and 122.7 ps
  in a session of its own, so the timing repair after the tree had seen it
  without its wires in every run since the SRAM leaves came in.
- ``flow/clock_slew.tcl`` holds every register and clock-gate clock pin to
  70 ps at SS on the placement estimate: on run 017's tree the registers
  that failed at TT read 122.7 and 172.9 ps there, and the slowest that
  passed 76.8 ps. It grows the net's driver in its own flavour, and moves a
  pin still over the limit further than 20 um from a branch buffer to the
  nearest leaf of the same tree.

The step grew 9 buffers: ``clkbuf_leaf_424_clk_regs`` to BUFx16f (122.7
to 60.6 ps), the leaves of the other five SRAM clock pins to BUFx10, and
``clkbuf_5_23_0_clk_regs`` to BUFx24, which did not bring ``axi_bready``
under the limit (153.8 ps), so that register moved to
``clkbuf_leaf_388_clk_regs``, 47.5 um away (48.6 ps). The worst pin then
read 62.1 ps at SS. A session with the TT libraries on the placement
estimate read the worst register clock pin at 75.2 ps on run 017's tree
and 54.7 ps on this one.

Two trials came first, in copies of the scripts outside the repository: the
step in the single session (it did not see the FIFO macros' leaf), then the
step after a read of the slews in the same session (it saw that leaf at
94.3 ps and another at 60.4 ps that read 82.3 ps once estimated again).
The tree stage's outputs of this run are those of the third trial, made with
the committed scripts and 8 threads and put in the build folder after its
input stamp was written; the tree builder's own database was the same,
byte for byte, with 6 and 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure (stage's own reports)
     - Run 017's tree
     - Run 018
   * - Tree stage: setup at SS / hold at FF
     - +1.4 / -11.4 ps
     - +1.4 / -6.3 ps
   * - Tree stage: ``clk`` port registers from the mean, SS / FF
     - 86.4 / 69.2 ps
     - 79.4 / 66.5 ps
   * - Tree stage: cells / buffers
     - 102,065 / 15,698
     - 101,873 / 15,506
   * - Global route: setup at SS, WNS / TNS
     - -41.8 ps / -566.9 ps
     - -51.1 ps / -515.3 ps
   * - Global route: hold at FF
     - -5.1 ps
     - -4.2 ps
   * - Global route: ``clk`` port registers from the mean, SS / FF
     - 76.1 / 56.9 ps
     - 70.0 / 55.2 ps
   * - Global route: overflow
     - 0
     - 0

Route and repairs (``make final NUM_THREADS=8`` from 21:59)
-----------------------------------------------------------

- Route stage: 41 minutes, the router 37 (44.7 GB at its peak). It ended
  with **no violation**: the M6 spacing violation against the keep-out
  that runs 010 to 015 left on ``clknet_1_1_0_clk_regs`` is gone with the
  new tree. Setup at SS read -78.6 ps (TNS -5.25 ns, 205 endpoints) on its
  extraction, hold at FF -3.3 ps, and 1,241 pins over the slew limit.
- Threshold-only repair: 10 minutes, 618 LVT to SLVT, 59 RVT to LVT, 13 RVT
  to SLVT and 3 LVT to RVT swaps; setup at SS +0.8 ps, hold at SS +4.2 ps,
  at FF -1.4 ps (5 endpoints); 1,062 pins over the slew limit.
- Repair stage (slew): the session took 7 minutes: 527 slew and 1
  capacitance violations on the calibrated estimate, 119 cells resized and
  791 buffers on 521 nets; 9 setup endpoints; 66 hold buffers; 976 new or
  resized cells legalized (at most 19.1 um), 1,764 nets routed again. Its
  route stopped three times with ``DRT-1231`` on pins of cells that repair
  had not touched (two in the first try, one in each of the next two), 21
  to 24 minutes into each try; the fourth try routed (32 minutes, 45.8 GB
  at the router's peak) with 2 metal spacing violations at the keep-out's
  west edge, which the violations session routed again.
  ``flow/repair_access_pins.txt`` now lists those five pins, so that a
  rebuild's first try starts where this fourth try did.
- Setup round: extraction 4 minutes, session 6. The clock threshold step
  made 17 buffers SLVT, the same ones as in run 017 (119 port registers
  over 45 ps; then within 48.8 ps of the mean at SS and FF in the
  session); the size step made the drivers of 47 nets larger; the setup
  step resized 2 cells (WNS +7.5 ps in the session) and the hold step
  added 10 hold buffers; 120 nets lost their wires. The run of the stage
  from ``make final`` was stopped 7 minutes into its first route try, when
  the repair stage's two violations at the keep-out were seen, and the
  Makefile was changed (commit e302c31) so that the round routes them
  again beside a clearance obstruction. The session's outputs, whose
  inputs that change does not touch, were kept; the stage's input stamp
  was written and its route commands were run by hand as the new Makefile
  gives them (``make -n``), with the stage's database touched afterwards.
  The clearance obstructions moved both violations along the edge rather
  than removing them: the first session ended with 2 M4 spacing
  violations at the keep-out's west edge (``net18915`` at y 97.5 um,
  ``net18884`` at y 107.0 um); the second, which keeps ``net18884``'s
  wires since its violation was in the repair stage's report, routed
  ``net18915`` again and ended with the same 2. The two routes took 59
  minutes; no ``DRT-1231`` stop.
- Final stage: 9 minutes with its GDS and picture.

Final stage (its own reports, func, test controls at 0):

.. list-table::
   :header-rows: 1

   * - Figure (final stage's reports)
     - Run 017
     - Run 018
   * - Setup at SS, WNS / TNS
     - +1.9 ps / 0
     - +7.6 ps / 0
   * - Hold at SS / FF
     - +14.7 / +3.9 ps
     - +13.8 / +4.0 ps
   * - Pins over the slew limit at SS
     - 0
     - 2 (``wire18632/A`` 401.4 ps, ``g_read[1].data[250]/D`` 343.9 ps)
   * - Router violations
     - 0
     - 2 (M4 spacing to the keep-out's obstruction)
   * - ``clk`` port registers from the mean, SS / FF
     - 50.0 / 48.1 ps
     - 48.5 / 47.5 ps
   * - Mean ``clk`` arrival at SS
     - 342.8 ps
     - 341.1 ps
   * - Cells / buffers
     - 102,907 / 16,540
     - 102,740 / 16,373
   * - Cell area
     - 17,337.1 um2
     - 17,320.9 um2
   * - RVT / LVT / SLVT
     - SLVT 0.9%
     - 32.6 / 66.7 / 0.8%

Own checks on the final layout: the clock arrival check (mean 341.1 ps at
SS, port registers within 48.5 ps at SS and 47.5 ps at FF), the floorplan
check (16 chains) and the Vt check (SLVT 0.8%) pass. The scan shift and
the four-state reset simulation of the final netlist were not run.

Stage times on this machine: synthesis, floorplan and grid 3 minutes,
placement 27, the tree stage 12 (its two sessions), global route 10,
detailed route 41, threshold-only repair 10, repair stage 2 hours 12
minutes (three of its route tries stopped on ``DRT-1231``), setup round
about 1 hour 10 minutes (with the 7-minute stopped try), final stage 9:
about 5 hours 15 minutes from synthesis to the final stage with those
stops, about 4 hours without them.

The worst setup path of ``clk`` at SS runs from the assembler's
``g_slot[3].low[1]`` into the output FIFO macro ``u_fifo_0`` (+7.6 ps,
through the SRAM's typical-only view), the worst hold path at FF between
two context registers of the collapse unit (+4.0 ps);
``runs/018-paths.txt`` holds both, from sign-off's reports.

Sign-off
--------

Only four classes were run, ``signoff run signoff/bvh.toml --only
slack,clocks,electrical,routing -j 10`` on the final database from 02:28,
since the full sign-off, the leakage ECO and its sign-off did not fit in
the time left:

- slack: PASS, 36 of 36 items, in both modes at SS, TT and FF: setup
  +7.6 ps at SS, hold +4.0 ps at FF (func; shift the same for hold).
- clocks: 14 of 16 items passed. Every port-register item passes. The
  clock-pin slew at TT fails in both modes on one pin of 24,965:
  ``axi_awaddr_reg[33]/CLK`` at 60.554 ps against 60 ps (run 017: 90.2 ps
  on 10 pins). Its leaf, ``clkbuf_leaf_429_clk_regs``, also drives the
  clock pin of the output FIFO macro ``u_fifo_2``; the tree stage's step
  grew it to BUFx10 at 62.1 ps at SS on the placement estimate, under its
  limit of 70 ps, which left too little margin for that leaf.
- electrical: 7 of 13 items passed. Two pins are over the slew limit in
  both modes at SS, TT and FF: ``wire18632/A`` (0.401 ns at SS), the
  input of a long-wire buffer of the repair stage, and
  ``u_engine.u_node_buffer.g_read[1].data[250]/D`` (0.344 ns). Run 017
  had none; the setup round's size step grew 47 drivers here but not
  these two.
- routing: 5 of 6 items passed; the metal spacing rule on M4 fails on
  the two violations of the router's own report, ``net18884`` at (125.778,
  107.004) um and ``net18915``, both against the keep-out's obstruction.

The run ended SIGNOFF FAIL (electrical failed, routing and clocks open,
the other classes not run) at 03:10, after 42 minutes.

Own checks on the final layout (``make own-checks``, 10 minutes): the
scan shift through all 16 chains of the final netlist (3,414 cycles), the
four-state reset simulation (no unknown control output in 1,999 cycles
after reset), the floorplan check, the Vt check (SLVT 0.8%) and the clock
arrival check (mean 341.1 ps at SS, port registers within 48.5 ps at SS
and 47.5 ps at FF) pass.

CI: ``.ci/run`` on a clean clone of e302c31 with an empty home passed in
15.1 minutes, beside the final stage and the sign-off.

What stays open
---------------

- The clock-pin slew at TT, 0.554 ps over on one pin: the next tree stage
  should hold the pins to a limit with margin for a leaf's routed wire to
  an SRAM clock pin (about 60 ps at SS on the estimate would have grown
  ``clkbuf_leaf_429_clk_regs`` a size further); that needs a rebuild from
  the tree stage (about 4 hours on this machine).
- Two pins over the slew limit after the setup round's size step, and the
  two M4 spacing violations at the keep-out's west edge, both from the
  repair stage's incremental work: the long-wire buffers of its slew step
  and the router's detours beside the keep-out.
- ``DRT-1231`` stops: each new layout brings new pins without an access
  point in the incremental routes (three stops here, 21 to 24 minutes
  each); the lists in ``flow/`` head off the known ones only.
- The full sign-off of run 018's database (DRC, LVS, IR drop, equivalence,
  the ``rtl`` check and the rest), the leakage ECO and its sign-off, the
  views and ``signoff run --release`` were not run; the delivered
  sign-off, ECO and views stay run 015's.
