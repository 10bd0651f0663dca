# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, built for
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Routed design, run 011](doc/images/bvh_layout.png)

The picture is drawn by `flow/layout_image.py` from the final DEF of run 011
without fill, cells coloured by unit (wires are not drawn): the node-buffer
macros along the north edge with the monitor keep-out (red) between the
pairs, the FIFO macros on the south edge, the ingest in the west, the
contexts and the collapse unit in the middle band, the quantizer and
assembler east of it and the AXI writer in the east.
The leakage ECO, whose database is the one delivered, changes no placement.

## Targets and results

Release 1.0 is run 011: commit ceb9600 built the layout, the leakage ECO
and the hand-off views from a clean clone; later commits change documents,
run records and `signoff/pending` only.
Sign-off figures are from `signoff run signoff/bvh.toml` on the final
database, which is the route stage's (the post-route repair is off, see
below), and from `signoff run signoff/bvh_eco.toml` on the ECO's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | -0.046 ns, TNS -4.67 ns on 303 endpoints (sign-off); -0.045 ns on 288 after the ECO (its own timing) | 011, ceb9600 |
| Hold at every corner | >= 0 | -0.012 ns at SS, -0.009 ns at TT and FF, 13 endpoints at FF (sign-off); -0.006 ns at FF after the ECO (its own timing) | 011, ceb9600 |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload), 10.452 (full nodes) | bench, b9e2776 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (first estimate); planned size corrected to 94,007 synthesized cells at CONTEXTS = 3, by unit in doc/floorplan.rst | 102,065 after the clock tree and hold repair (taps, fill and macros aside), 15,698 of them buffers | 011, ceb9600 |
| Utilization at the floorplan | 54% | 54.0% | 011, ceb9600 |
| Die area | 58,600 to 59,750 um2, 2:1, long side east-west | 343.98 x 171.99 um = 59,161 um2 | 011, ceb9600 |
| Keep-out | 24 x 24 um at 40% / 60%, all layers | no shape of any layer inside (scripts/check_floorplan.py on the final DEF) | 011, ceb9600 |
| SLVT share | at most 25% of cells | 0.1% before and after the ECO | 011, ceb9600 |
| RVT share after recovery | at least 30% of cells | 81.1% after the ECO, 32.9% before | 011, ceb9600 |
| Clock arrival (own budget) | mean 400 ps at SS, port registers within 58.8 ps | 343.7 ps; 73.6 ps at SS, 61.1 ps at TT (sign-off) | 011, ceb9600 |
| Clock slew at TT | 60 ps | 91.7 ps on 11 clock pins in the AXI writer's corner (sign-off) | 011, ceb9600 |
| Slew at SS | 320 ps | 1,253 pins over, worst 872 ps (sign-off) | 011, ceb9600 |
| Routing and DRC | no violation | 1 router violation (M6 metal spacing between a clock net and a macro's obstructions); DRC and LVS pass (sign-off) | 011, ceb9600 |
| Static IR drop | 3% per rail | VDD 6.06 mV (0.87%), VSS 6.08 mV (0.87%) at the workload's activity (sign-off) | 011, ceb9600 |
| Line and branch coverage | 90% | 99.8% of lines, 99.3% of branches (passes in run 008 and CI) | CI, f52fdc5 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | mutants check, c40334b |
| Leakage at FF, before and after recovery | reported | standard cells 40.35 to 24.19 uW at FF (-40%) and 757.2 to 453.2 uW at SS (-40%); SRAMs 902.3 uW at every corner from their typical view (OpenROAD, default activity) | 011, ceb9600 |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes; the one-instance check against the port budgets passes at SS and FF (worst setup 66.5 ps at `bn_ready` at SS, worst hold 18.3 ps at `bn_data[198]` at FF) | 011, ceb9600 |

The design is not signed off.
Run 011 took the level from a clean clone to GDS, the leakage ECO and the
hand-off views, and `signoff run signoff/bvh.toml` ended SIGNOFF OPEN: 24
checks pass, among them equivalence, the `rtl` check, gate simulation, LVS,
DRC, parasitics, power and IR drop, placement, the grid, macros, constraints
and crossings, and four classes stay open in `signoff/pending`:

- routing: one M6 spacing violation between a clock net and a node-buffer
  macro's obstructions, which the router keeps from round 21 to 30.
- slack: setup -46.2 ps at SS on 303 endpoints, hold up to -11.9 ps on 13
  endpoints.
- electrical: 1,253 pins over the 320 ps slew limit at SS.
- clocks: the AXI writer's port registers up to 73.6 ps from the mean
  arrival against 58.8 ps, and 91.7 ps of clock slew at TT on 11 pins.

The post-route repair stage, which was to fix the routing, slack and slew
misses, is off by default (`POST_ROUTE_REPAIR=1` puts it back).
Its incremental route stopped on DRT-1231 (run 010), and routing every net
again after repair gave setup -542.5 ps and then -150.8 ps (run 011), so the
final database is the route stage's.
A fifth attempt, the threshold-only repair (`make repair-vt`, run 013,
commit 9c8eac6), swaps cells between threshold flavours only, so that no
cell moves and no wire is routed again: on the final stage's own timing it
takes setup at SS from -46.2 ps to +1.1 ps (TNS 0) and hold at FF from
-9.9 ps to -6.3 ps (13 endpoints), and pins over the slew limit from 1,318
to 1,161. Sign-off has not judged it yet, so the default flow still builds
the final database from the route stage's (`POST_ROUTE_REPAIR=vt` selects
the repaired one).
The leakage ECO swaps 49,108 cells from LVT to RVT by slack and removes 40%
of the standard cells' leakage at FF and at SS with no timing made worse;
its sign-off on `signoff/bvh_eco.toml` passes 25 checks, the frozen checks
among them (no cell added, removed or moved, no net rerouted, ports, logic,
tree and every routed layer unchanged), and fails on the same four classes
as the level (SIGNOFF FAIL, since it ran before its `bvh_eco` rows were
written to `signoff/pending`).
The views pass their check in a top of one instance at SS and FF.
Of the project's own checks, scan shift through all 16 chains of the final
netlist, the four-state reset simulation, the floorplan check and the Vt mix
pass; the clock arrival fails at 73.6 ps.
`signoff run --release` was not run, because it allows no open item.
Figures that rest on the SRAMs' typical-only Liberty (every path through a
macro) are estimates.

The RTL is frozen at commit f5f0e4b, the last commit that changed `rtl/`.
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
| `make signoff` | the whole flow from synthesis to GDS, then `signoff run signoff/bvh.toml` in both modes (`func`, `shift`) at SS and FF, then the project's own checks: scan shift through every chain, the four-state reset simulation, the floorplan check, the Vt mix and the clock arrival at the port registers on the final layout, then the leakage ECO, `signoff run signoff/bvh_eco.toml`, the hand-off views and their check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each with its database under `build/`; a stage reruns only when the content of one of its inputs changes |
| `make repair-vt` | the threshold-only post-route repair: setup, slew and hold by threshold swaps on the routed database, no cell moved and no wire routed again |
| `make repair` | the post-route repair stage: slew, capacitance, setup and hold on the extracted routing, then a route of the repaired database on the repair's guides (every net by default, `REPAIR_REROUTE=changed` for the changed nets alone), a second route of the nets of any violation left, and fill |
| `make ir` | the flow's own static IR drop estimate on the final layout, at SS with default activity |
| `make units` | a second synthesis that keeps the hierarchy, and the size of each unit |
| `make buffer-report` | the buffers of the final layout by purpose (clock tree, scan enable, ports, slew and fanout, setup, hold) |
| `make eco`, `make eco-recover` | the leakage ECO on the final layout (threshold swaps by slack, its GDS and Vt check), and OpenROAD's own power recovery on the same database for comparison |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of each mode) and their check in a top of one instance |
| `make scan-shift-fault`, `check-floorplan-fault`, `check-vt-fault`, `xcheck-fault`, `xcheck-gate-fault`, `buffer-report-fault`, `check-views-fault`, `eco-fault`, `eco-footprints-fault` | each own check on a broken copy of its input, which it must fail |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

`.ci/run` calls `make ci`.
`make signoff` takes about three and a quarter hours (run 011, 8 threads, 14
for the router, 12 sign-off jobs): synthesis, floorplan and grid 3 minutes,
placement 22, the clock tree 11, global route 9, detailed routing 43 (45.0 GB
at its peak, so nothing else may run beside it), the final stage and GDS 6,
the level's sign-off 51 beside the own checks and the 15-minute ECO, the
ECO's sign-off 47, and the views about 9 one session at a time (4.3 with
three at a time in run 011) and their check under a minute.
The post-route repair stage (`POST_ROUTE_REPAIR=1`) adds about 50 minutes
and also needs the machine to itself (46 GB).
CI took 15.4 minutes on commit ca83cf4 (a clean clone with an empty home, on
an idle machine) and 18.8 minutes on commit ceb9600 beside the ECO's
sign-off with `SIGNOFF_JOBS=4`.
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
