# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, built for
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Routed design, run 021](doc/images/bvh_layout.png)

The picture is drawn by `flow/layout_image.py` from the final DEF of run 021
without fill, cells coloured by unit (wires are not drawn): the node-buffer
macros along the north edge with the monitor keep-out (red) between the
pairs, the FIFO macros on the south edge, the ingest in the west, the
contexts and the collapse unit in the middle band, the quantizer and
assembler east of it and the AXI writer in the east.

## Targets and results

The RTL of commit 5b198a2 mends two reset faults (a ring reset could let the
core sample cleared configuration registers, and `bn_ready` and the AXI
valids and `bready` read 1 at the first edge of their logic's reset), and
the tree stage now lets the tree builder split the sinks unevenly at each
branch (commit 2f17ef7), which keeps the AXI writer's leaves on near
branches. Run 021 rebuilt the layout from synthesis with both.
**The design is not signed off.** `make` builds, after the route, the
threshold-only repair, the slew repair stage, the setup round and the
touch-up (`POST_ROUTE_REPAIR=slew`), the chain that closed run 019's
layout; with the working session's time left after the repair stage, run
021 took the final stage from a second threshold-only repair on the repair
stage's routes instead (`POST_ROUTE_REPAIR=slew-vt`), which routes nothing
again but left setup at SS at -60.3 ps. Its sign-off and the misses that
stand in `signoff/pending` are given below and in
runs/021-reset-mend.rst. The setup round and the touch-up have not run on
this RTL. Release 1.0 is not made.

Figures marked 019 come from run 019's layout (commit aafb5c0, the RTL
before the reset mend), which passed the level's sign-off; figures marked
021 come from run 021.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | **miss**: -0.0603 ns in func, 105 endpoints, TNS -2.264 ns (sign-off); run 019: +0.0078 ns | 021, 8d3168c |
| Hold at every corner | >= 0 | **miss**: -0.000038 ns at FF on one endpoint in both modes, SS and TT pass (sign-off); run 019: +0.0209, +0.0128 and +0.0038 ns | 021, 8d3168c |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload, from the first node to the last over the nodes less one), 9.595 (full nodes of loaded treelets, from each treelet's second node to its last over the nodes less two) | bench, 042d4a0 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (first estimate); planned size corrected to 94,007 synthesized cells at CONTEXTS = 3, by unit in doc/floorplan.rst | 100,960 after the clock tree, its hold repair and the post-route repairs (taps, fill and macros aside), 14,789 of them buffers | 021, 8d3168c |
| Utilization at the floorplan | 54% | 54.37% (floorplan check on the final DEF) | 021, 8d3168c |
| Die area | 58,600 to 59,750 um2, 2:1, long side east-west | 343.98 x 171.99 um = 59,161 um2 | 021, 8d3168c |
| Keep-out | 24 x 24 um at 40% / 60%, all layers | no shape of any layer inside (scripts/check_floorplan.py on the final DEF) | 021, 8d3168c |
| SLVT share | at most 25% of cells | 1.2% after the repairs (scripts/check_vt.py); 0.8% after the ECO | 021, 8d3168c |
| RVT share after recovery | at least 30% of cells | 85.6% after the ECO, 31.4% before (scripts/check_vt.py and the ECO's summary) | 021, 8d3168c |
| Clock arrival (own budget) | mean 400 ps at SS, port registers within 58.8 ps | 345.9 ps; 36.9 ps at SS and 23.4 ps at FF (scripts/check_clock_arrival.py); the port-register check of sign-off passes at SS, TT and FF | 021, 8d3168c |
| Clock slew at TT | 60 ps | **miss**: 65.372 ps on 3 of 24,965 clock pins, one net, in both modes (sign-off); run 019: 53.786 ps | 021, 8d3168c |
| Slew at SS | 320 ps | **miss**: 33 pins over at SS, 25 at TT and 23 at FF, worst 0.688 ns at SS (sign-off); capacitance passes; run 019: none over | 021, 8d3168c |
| Routing and DRC | no violation | **miss**: 4 router violations, wire ends against the keep-out's obstruction (repair stage's report); DRC and LVS pass (sign-off) | 021, 8d3168c |
| Static IR drop | 2% per rail, the block's share of the 3% (the chip's grid down to the M8 and M9 pins takes 1%) | VDD 5.81 mV (0.83%), VSS 5.25 mV (0.75%) at the workload's activity (sign-off, passes at 2%) | 021, 8d3168c |
| Line and branch coverage | 90% | 99.837% of lines, 99.25% of branches | coverage check, 042d4a0 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | mutants check, 042d4a0 |
| Leakage at FF, before and after recovery | reported | standard cells 47.93 to 26.97 uW at FF (-44%) and 833.74 to 462.97 uW at SS (-44%) by the swap on the final database (`ECO PASS`); SRAMs 902.3 uW at every corner from their typical view (OpenROAD, default activity) | 021, 8d3168c |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes, from the ECO's database; the one-instance check against the port budgets passes at SS and FF (`VIEWS PASS`) | 021, 8d3168c |

### What is closed and what is open

- Passing on run 021 (the RTL of 5b198a2): design, bench (16 of 16,
  with the reset tests), coverage, mutants, equivalence, gate simulation
  of every bench run on the netlist, the `rtl` check, clock-domain
  crossings with the reset waivers, placement, macros, the grid, power
  and IR drop at 2%, parasitics, corners, SDC, constraints and
  exceptions, DRC and LVS; the port registers of both clocks within their
  budget; the project's own checks (scan shift through all 16 chains, the
  four-state reset simulation, the floorplan, the Vt mix and the clock
  arrival); the leakage ECO and the views' check.
- Open on run 021, each in `signoff/pending` (`SIGNOFF FAIL`, 23 checks
  passing): setup at SS (-60.3 ps) and hold at FF (-0.038 ps on one
  endpoint), slew on 33 pins, clock-pin slew at TT on one net (65.4 ps),
  4 router violations at the keep-out, and the record, whose full-node
  figure changed with its definition.
  These are the misses that the setup round and the touch-up mended on
  run 019's layout; they did not run on run 021 (runs/021-reset-mend.rst).
- Not run on run 021: the ECO's sign-off, and `signoff run --release` on
  either configuration; `make signoff` passed `--release --record`
  together, which the sign-off command refuses (`--record` must be a run
  of its own).
- Open: the run time. With the setup round and the touch-up, `make signoff`
  takes longer than a working session on these machines (about 5 h 15 min
  to the level's verdict on run 019's machine; on run 021's the route took
  52 minutes and the repair stage 1 h 54 min), since each post-route stage
  routes the whole design again.

How runs 008 to 019 closed the classes one by one on the RTL before the
reset mend, and the attempts that did not, is in runs/ (runs/README.rst has the table): the rebuilt tree
without a delay chain at its root (runs 009 to 011), the threshold-only
repair (runs 013 and 014), hold buffers after routing (run 015), slew
repair on routed nets and the setup round (runs 016 and 017), the
clock-pin slew mended at the tree stage (run 018) and the touch-up
(run 019).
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
Stage times (8 threads, 12 in run 021, 14 for the router; each run's record has its own):

| Stage | Run 008 | Run 018 / 019 | Run 020 (slower machine) | Run 021 |
|---|---|---|---|---|
| Synthesis, floorplan, grid | | 3 min | 5 min | 3 min |
| Placement | 75 min | 27 min | 42 min (CI beside it) | 32 min |
| Tree stage | | 12 min | 13 min | 8 min |
| Global route | | 10 min | 17 min | 8 min |
| Detailed route | 46 min for one of two rounds | 41 min (router 37, 44.7 GB peak), one round, no violation left | 87 min (router 78.7, 44.6 GB peak) | 52 min (2 violations at the keep-out left) |
| Threshold-only repair | | 10 min | 18 min | 10 min |
| Repair stage (slew) | | 2 h 12 min, about 40 without three `DRT-1231` stops | 2 h 14 min (session 15.5 min, first route 65, route of its 2 violations at the keep-out 54) | 1 h 54 min (session 11 min, first route try 30 until a `DRT-1231` stop, second try 41, route of its 4 violations at the keep-out 31) |
| Setup round | | about 70 min (two routes, 59) | more than 1 h 32 min (extraction 2 min, session 10, first route 79, second route not finished) | not run |
| Touch-up | | 32 min (route 26) | not reached | not run |
| Final stage with GDS and picture | | 7 to 9 min | not reached | second threshold-only repair 10 min, final stage 5 min |
| Level sign-off | 96 min | 44 min (8 jobs) | not reached | 44 min (10 jobs, without `--release`, beside the own checks, ECO and views) |
| Own checks, ECO, ECO sign-off, views | | beside the level's sign-off: own checks about 10 min, ECO 24, views about 10 | not reached | own checks 6 min, ECO 17, views and their check 7; the ECO's sign-off refused (see above) |

Against run 008 (placement 75 minutes, a first routing round of 46 with a
second on course for 100, sign-off 96), placement on the spread floorplan
takes 27 minutes, the router converges in one round of 41 (runs 009 and
010) and sign-off at 8 jobs takes 44. The rest went to the post-route
stages: the repair stage, the setup round and the touch-up each run the
router on the whole design again
(run 019: 32, 59 and 26 minutes), however few nets changed, so that on run
018's and 019's machine `make signoff` takes about 5 h 15 min from
synthesis to the level's verdict without `DRT-1231` stops, over the
five-hour aim. Run 020's machine (a 2.0 GHz
Xeon of the same core count) takes twice as long in the router and 1.3 to
1.7 times as long elsewhere: about 9 h 30 min in all, longer than a working
session (runs/020-release-rebuild.rst). Run 021 ended the chain after the
repair stage with a second threshold-only repair, which routes nothing
again, but that left setup at SS at -60.3 ps, where the repair stage's
routes had taken it to -194.2 ps; one post-route stage with a single route
that closes setup is still to be found.
CI took 15.1 minutes on commit e302c31 on a clean clone with an empty home
(beside run 018's final stage and sign-off, `SIGNOFF_JOBS=4`), 23.4 minutes
on aafb5c0 (beside run 019's sign-offs), 29.0 minutes on 69cbd39
(beside run 020's synthesis and placement on the slower machine), 19.0
minutes on e708aae (beside run 021's placement) and 19.5 minutes on
8eb976b (beside run 021's threshold-only repair and repair session).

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
