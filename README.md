# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, built for
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Routed design, run 022](doc/images/bvh_layout.png)

The picture is drawn by `flow/layout_image.py` from the final DEF of run 022
without fill, cells coloured by unit (wires are not drawn): the node-buffer
macros along the north edge with the monitor keep-out (red) between the
pairs, the FIFO macros on the south edge, the ingest in the west, the
contexts and the collapse unit in the middle band, the quantizer and
assembler east of it and the AXI writer in the east.

## Targets and results

The RTL of commit 5b198a2 mends two reset faults (a ring reset could let the
core sample cleared configuration registers, and `bn_ready` and the AXI
valids and `bready` read 1 at the first edge of their logic's reset), and
the tree stage lets the tree builder split the sinks unevenly at each
branch (commit 2f17ef7), which keeps the AXI writer's leaves on near
branches. Run 021 rebuilt the layout from synthesis with both, through the
route, the threshold-only repair, the repair stage and a second
threshold-only repair; run 022 closed it by two ECO stages on those routes,
the touch-up and the last touch-up, which route only the nets they change
(runs/021-reset-mend.rst, runs/022-touchup-chain.rst).
**Sign-off of the level passes on run 022's layout** (`SIGNOFF PASS bvh`,
27 checks, with `--record`), and so does the leakage ECO's sign-off on the
ECO's database, and both pass again with `--release` (see below). `make`
builds this chain by default (`POST_ROUTE_REPAIR=slew-vt-touchup`).
The layout was built in one build folder of a clean clone over two runs:
run 021 made every stage through the second threshold-only repair at
commit 8d3168c, whose inputs to those stages are unchanged since, and run
022 the rest. One `make signoff` from a clean checkout of the current
commit, about 6 hours on this machine, has not run end to end.

Figures marked 022 come from sign-off of run 022's final database (the
build of commits up to 8aeea85, with the make defaults of 4575983).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | +0.0059 ns in func, TNS 0 (sign-off); TT +0.171 ns, FF +0.247 ns | 022, 8aeea85 |
| Hold at every corner | >= 0 | +0.0082 ns at SS, +0.0064 ns at TT, +0.0041 ns at FF, in both modes (sign-off) | 022, 8aeea85 |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload, from the first node to the last over the nodes less one), 9.595 (full nodes of loaded treelets, from each treelet's second node to its last over the nodes less two) | bench, 042d4a0 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (first estimate); planned size corrected to 94,007 synthesized cells at CONTEXTS = 3, by unit in doc/floorplan.rst | 101,007 after the clock tree, its hold repair and the post-route repairs (taps, fill and macros aside), 14,836 of them buffers | 022, 8aeea85 |
| Utilization at the floorplan | 54% | 54.37% (floorplan check on the final DEF) | 022, 8aeea85 |
| Die area | 58,600 to 59,750 um2, 2:1, long side east-west | 343.98 x 171.99 um = 59,161 um2 | 022, 8aeea85 |
| Keep-out | 24 x 24 um at 40% / 60%, all layers | no shape of any layer inside (scripts/check_floorplan.py on the final DEF) | 022, 8aeea85 |
| SLVT share | at most 25% of cells | 1.2% after the repairs (scripts/check_vt.py); 0.7% after the ECO | 022, 8aeea85 |
| RVT share after recovery | at least 30% of cells | 87.0% after the ECO, 31.4% before (scripts/check_vt.py and the ECO's summary) | 022, 8aeea85 |
| Clock arrival (own budget) | mean 400 ps at SS, port registers within 58.8 ps | 346.5 ps; 36.7 ps at SS and 23.2 ps at FF (scripts/check_clock_arrival.py); sign-off's port-register check passes at SS, TT and FF (36.7, 27.3 and 23.2 ps) | 022, 8aeea85 |
| Clock slew at TT | 60 ps | 49.844 ps, worst of 24,965 clock pins, in both modes (sign-off) | 022, 8aeea85 |
| Slew at SS | 320 ps | no pin over at SS, TT or FF; capacitance passes (sign-off) | 022, 8aeea85 |
| Routing and DRC | no violation | no router violation, no open or short (sign-off's routing class), DRC and LVS pass (sign-off) | 022, 8aeea85 |
| Static IR drop | 2% per rail, the block's share of the 3% (the chip's grid down to the M8 and M9 pins takes 1%) | VDD 5.81 mV (0.83%), VSS 5.25 mV (0.75%) at the workload's activity (sign-off) | 022, 8aeea85 |
| Power | reported | 87.19 mW at TT on the workload (sign-off) | 022, 8aeea85 |
| Line and branch coverage | 90% | 99.837% of lines, 99.25% of branches | 022 sign-off, 042d4a0 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 022 sign-off, 042d4a0 |
| Leakage at FF, before and after recovery | reported | standard cells 50.15 to 25.79 uW at FF (-49%) and 852.38 to 447.16 uW at SS (-48%) by the swap on the final database (`ECO PASS`); SRAMs 902.3 uW at every corner from their typical view (OpenROAD, default activity) | 022, 8aeea85 |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes, from the ECO's database; the one-instance check against the port budgets passes at SS and FF (`VIEWS PASS`) | 022, 8aeea85 |

### What is closed and what is open

- Passing on run 022 (the RTL of 5b198a2): every check of the level's
  sign-off that applies (27: design, size, structure, bench with the reset
  tests, coverage, mutants, equivalence, gate simulation of every bench
  run on the netlist, the `rtl` check, clock-domain crossings with the
  reset waivers, placement, macros, the grid, power, IR drop at 2%,
  parasitics, corners, slack, clocks, electrical, SDC, constraints,
  exceptions, DRC, LVS, routing and goals), with its figures written to
  `runs/signoff.csv`; the ECO's sign-off on the ECO's database (`SIGNOFF
  PASS bvh_eco`, 28 checks, the frozen check among them, with `--record`:
  setup +5.3 ps at SS, hold +4.3 ps at FF, IR drop 0.83% and 0.75%); the project's
  own checks (scan shift through all 16 chains, the four-state reset
  simulation, the floorplan, the Vt mix and the clock arrival); the
  leakage ECO and the views' check.
- Not applicable in these runs, as sign-off reports: the lock comparison
  (no locked copy stood beside the clone in which the runs were made;
  `signoff run signoff/bvh.toml --only lock` passes in the working tree at
  commit 4575983), antenna (the kit has no rules), rebuilt views, levels and
  faults (none listed).
- `signoff/pending` is empty.
- `signoff run --release` on the same databases: `SIGNOFF PASS bvh` (28
  checks, the record among them) and `SIGNOFF PASS bvh_eco` (29 checks),
  about 43 minutes beside each other at 8 and 6 jobs, on commit 744c454.
- Open: the run time. `make signoff` from an empty build folder runs the
  route, the threshold-only repair, the repair stage (which routes the
  design again: 1 h 54 min in run 021), the second threshold-only repair,
  the touch-up and the last touch-up (38 and 28 minutes in run 022), the
  final stage and both sign-offs: about 6 hours on run 021's and 022's
  machine, longer than the five-hour aim.

How runs 008 to 019 closed the classes one by one on the RTL before the
reset mend, and the attempts that did not, is in runs/ (runs/README.rst has the table): the rebuilt tree
without a delay chain at its root (runs 009 to 011), the threshold-only
repair (runs 013 and 014), hold buffers after routing (run 015), slew
repair on routed nets and the setup round (runs 016 and 017), the
clock-pin slew mended at the tree stage (run 018) and the touch-up
(run 019). The setup round (`make repair-setup`, `POST_ROUTE_REPAIR=slew`)
is no longer in the default chain; it runs as at commit aafb5c0.
Figures that rest on the SRAMs' typical-only Liberty (every path through a
macro) are estimates.

The RTL is frozen at commit 5b198a2, the last commit that changed `rtl/`.
A later change to the RTL needs a reason from a report, a review finding or a
failing test, and the run that gave it.

## Using the repository

Tools needed on the PATH: `signoff` (the sign-off command, which decides
whether the design is signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (without timing-driven placement), the floorplan check and `signoff run --early` on the placed database |
| `make signoff` | the whole flow from synthesis through the threshold-only repair, the post-route repair, a second threshold-only repair, the touch-up and the last touch-up to GDS, then `signoff run signoff/bvh.toml` in both modes (`func`, `shift`) at SS, TT and FF, beside it the project's own checks (scan shift through every chain, the four-state reset simulation, the floorplan check, the Vt mix and the clock arrival at the port registers on the final layout) and the leakage ECO, then `signoff run signoff/bvh_eco.toml` beside the hand-off views and their check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair-vt`, `repair`, `repair-vt-last`, `touchup`, `touchup-last`, `final` | the flow stage by stage, each with its database under `build/`; a stage reruns only when the content of one of its inputs changes |
| `make repair-vt` | the threshold-only post-route repair: setup, slew and hold by threshold swaps on the routed database, no cell moved and no wire routed again (`POST_ROUTE_REPAIR=vt` has the final stage read its database, `POST_ROUTE_REPAIR=0` the route stage's) |
| `make repair` | the post-route repair stage: with `POST_ROUTE_REPAIR=slew-vt-touchup` (the default), `slew-vt` or `slew`, slew repair on an estimate calibrated to the routed nets' detours, setup repair without new nets and hold buffers on the threshold-only repair's database, with a full global route that takes the changed nets only, and the route stage's violation at the keep-out routed again beside a clearance obstruction; with `POST_ROUTE_REPAIR=hold` hold buffers alone on that database (run 015); with `POST_ROUTE_REPAIR=1` slew, capacitance, setup and hold on the route stage's database; then a route of the nets that repair changed on the repair's guides (`REPAIR_REROUTE=all` routes every net again), a second route of the nets of any new violation, and fill |
| `make repair-vt-last` | a second threshold-only repair, on the repair stage's routed database after its extraction in a session of its own (run 021: setup at SS from -194.2 ps after the repair stage's routes to -60.3 ps); the touch-up reads its database (`POST_ROUTE_REPAIR=slew-vt-touchup`, the default), and with `POST_ROUTE_REPAIR=slew-vt` the final stage reads it directly (run 021) |
| `make touchup` | the touch-up on the second threshold-only repair's routed database: extraction, a TT session that lists the clock nets with a register clock pin at or over 59 ps of slew at TT, then larger drivers for those nets or, where the driver is already the largest, a copy of it for the pins over the target, larger drivers and a buffer halfway for the nets over the slew limit, setup by sizing and hold buffers, the cells of the repair stage's router violations within 1 um of the keep-out moved out of that band, and a route of the nets that changed, globally on M6 and M7, with clearance obstructions at those violations (run 022); with `POST_ROUTE_REPAIR=slew` it reads the setup round's database instead (run 019) |
| `make touchup-last` | the touch-up again on the touch-up's routes, for what its route left, with clearance strips 0.1 um wide along the keep-out's edge on the layers of its router violations and those next to them (M4 to M7) through both route sessions; the final stage reads its database by default (run 022) |
| `make repair-setup` | the setup round on the repair stage's routed database (runs 017 to 019): not part of the default chain since run 022; it runs as it did at commit aafb5c0 with `POST_ROUTE_REPAIR=slew`, whose touch-up and final stage then read it |
| `make ir` | the flow's own static IR drop estimate on the final layout, at SS with default activity |
| `make units` | a second synthesis that keeps the hierarchy, and the size of each unit |
| `make buffer-report` | the buffers of the final layout by purpose (clock tree, scan enable, ports, slew and fanout, setup, hold) |
| `make eco`, `make eco-recover` | the leakage ECO on the final layout (threshold swaps by slack, its GDS and Vt check), and OpenROAD's own power recovery on the same database for comparison |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of each mode) and their check in a top of one instance |
| `make scan-shift-fault`, `check-floorplan-fault`, `check-vt-fault`, `xcheck-fault`, `xcheck-gate-fault`, `buffer-report-fault`, `check-views-fault`, `eco-fault`, `eco-footprints-fault` | each own check on a broken copy of its input, which it must fail |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

`.ci/run` calls `make ci`.
Stage times (8 threads, 12 in run 021, 14 for the router; each run's record has its own). Run 022 took every stage up to the second threshold-only repair from run 021's build folder:

| Stage | Run 018 / 019 | Run 020 (slower machine) | Run 021 | Run 022 |
|---|---|---|---|---|
| Synthesis, floorplan, grid | 3 min | 5 min | 3 min | (run 021) |
| Placement | 27 min | 42 min (CI beside it) | 32 min | (run 021) |
| Tree stage | 12 min | 13 min | 8 min | (run 021) |
| Global route | 10 min | 17 min | 8 min | (run 021) |
| Detailed route | 41 min (router 37, 44.7 GB peak), one round, no violation left | 87 min (router 78.7, 44.6 GB peak) | 52 min (2 violations at the keep-out left) | (run 021) |
| Threshold-only repair | 10 min | 18 min | 10 min | (run 021) |
| Repair stage (slew) | 2 h 12 min, about 40 without three `DRT-1231` stops | 2 h 14 min (session 15.5 min, first route 65, route of its 2 violations at the keep-out 54) | 1 h 54 min (session 11 min, first route try 30 until a `DRT-1231` stop, second try 41, route of its 4 violations at the keep-out 31) | (run 021) |
| Setup round | about 70 min (two routes, 59) | more than 1 h 32 min (extraction 2 min, session 10, first route 79, second route not finished) | not run | not run |
| Second threshold-only repair | not run | not run | 10 min | (run 021) |
| Touch-up | 32 min (route 26) | not reached | not run | 38 min (route 32, router 27, 46.4 GB peak) |
| Last touch-up | not run | not run | not run | 28 min (route 23, router 19, 44.8 GB peak) |
| Final stage with GDS and picture | 7 to 9 min | not reached | 5 min | 5 min |
| Level sign-off | 44 min (8 jobs) | not reached | 44 min (10 jobs, beside the own checks, ECO and views) | 33 min (8 jobs, `--record`, beside the rest) |
| Own checks, ECO, ECO sign-off, views | beside the level's sign-off: own checks about 10 min, ECO 24, views about 10 | not reached | own checks 6 min, ECO 17, views and their check 7; the ECO's sign-off refused `--release --record` | own checks 4 min, ECO 13, ECO's sign-off 35 min (6 jobs, `--record`), views and their check 7 |

Run 008 took 75 minutes to place, 46 for the first of two routing rounds
and 96 to sign off; the spread floorplan of run 009 brought placement to
about 30 minutes and the route to one round. Since then the time goes to
the post-route stages, each of which runs the router over the whole design
however few nets it changed. Run 019's chain (repair stage, setup round,
touch-up) took about 5 h 15 min from synthesis to the level's verdict
without `DRT-1231` stops on run 018's machine, and about 9 h 30 min on run
020's slower one (runs/020-release-rebuild.rst). Run 022's chain replaces
the setup round (about 70 minutes, two routes) by the second threshold-only
repair (10 minutes, no route) and the last touch-up (28 minutes); on run
021's and 022's machine it adds up to about 6 hours from synthesis to both
verdicts, one `DRT-1231` stop of the repair stage included, above the
five-hour aim.
CI took 15.1 minutes on commit e302c31 on a clean clone with an empty home
(beside run 018's final stage and sign-off, `SIGNOFF_JOBS=4`), 23.4 minutes
on aafb5c0 (beside run 019's sign-offs), 29.0 minutes on 69cbd39
(beside run 020's synthesis and placement on the slower machine), 19.0
minutes on e708aae (beside run 021's placement), 19.5 minutes on
8eb976b (beside run 021's threshold-only repair and repair session),
14.1 minutes on 4575983 (beside run 022's sign-offs) and 23.3 minutes on
744c454 (beside run 022's release runs).

The block is one flat level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/specification.rst`: the function, arithmetic, node format, ordering and resets.
- `doc/interface.rst`: ports, ring registers and reset behaviour.
- `doc/floorplan.rst`, `doc/clocking.rst`: the floorplan and clocking plan with their sizes and margins, and the clock tree as built.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst`: the testbench, the scan shift check and their runs.
- `doc/eco.rst`: the leakage ECO, its margins and what it keeps frozen.
- `doc/design_review.rst`: the findings of the plan's review and what covers each.
- `runs/`: the run table and a record of each run that decided something.
