# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, built for
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Routed design, run 014](doc/images/bvh_layout.png)

The picture is drawn by `flow/layout_image.py` from the final DEF of run 014
without fill, cells coloured by unit (wires are not drawn): the node-buffer
macros along the north edge with the monitor keep-out (red) between the
pairs, the FIFO macros on the south edge, the ingest in the west, the
contexts and the collapse unit in the middle band, the quantizer and
assembler east of it and the AXI writer in the east.
The threshold-only repair and the leakage ECO, whose database is the one
delivered, change no placement, so the picture is the same for all three
(and the same as run 011's).

## Targets and results

Release 1.0 is run 014: commit 8efbb64 built the layout from an empty build
folder, through the threshold-only post-route repair, the leakage ECO and
the hand-off views, and `make signoff` judged it; later commits change
documents, run records and `signoff/pending` only.
Sign-off figures are from `signoff run signoff/bvh.toml` on the final
database, which is the threshold-only repair's, and from `signoff run
signoff/bvh_eco.toml` on the ECO's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | +0.0011 ns, TNS 0 (sign-off); +0.0012 ns after the ECO (its sign-off); -0.046 ns on the route stage's database before the repair | 014, 8efbb64 |
| Hold at every corner | >= 0 | +0.001 ns at SS (final stage), -0.0014 ns at TT on 2 endpoints and -0.0056 ns at FF on 13 (sign-off); the same after the ECO (its sign-off) | 014, 8efbb64 |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload), 10.452 (full nodes) | bench, b9e2776 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (first estimate); planned size corrected to 94,007 synthesized cells at CONTEXTS = 3, by unit in doc/floorplan.rst | 102,065 after the clock tree and hold repair (taps, fill and macros aside), 15,698 of them buffers | 014, 8efbb64 |
| Utilization at the floorplan | 54% | 54.4% (floorplan check on the final DEF) | 014, 8efbb64 |
| Die area | 58,600 to 59,750 um2, 2:1, long side east-west | 343.98 x 171.99 um = 59,161 um2 | 014, 8efbb64 |
| Keep-out | 24 x 24 um at 40% / 60%, all layers | no shape of any layer inside (scripts/check_floorplan.py on the final DEF) | 014, 8efbb64 |
| SLVT share | at most 25% of cells | 0.9% after the repair, 0.7% after the ECO | 014, 8efbb64 |
| RVT share after recovery | at least 30% of cells | 84.0% after the ECO, 32.9% before | 014, 8efbb64 |
| Clock arrival (own budget) | mean 400 ps at SS, port registers within 58.8 ps | 343.7 ps; 73.6 ps at SS, 61.1 ps at TT (sign-off) | 014, 8efbb64 |
| Clock slew at TT | 60 ps | 91.7 ps on 11 clock pins in the AXI writer's corner (sign-off) | 014, 8efbb64 |
| Slew at SS | 320 ps | 1,058 pins over, worst 859 ps (sign-off) | 014, 8efbb64 |
| Routing and DRC | no violation | 1 router violation (M6 metal spacing between a clock net and a macro's obstructions); DRC and LVS pass (sign-off) | 014, 8efbb64 |
| Static IR drop | 3% per rail | VDD 6.07 mV (0.87%), VSS 6.08 mV (0.87%) at the workload's activity (sign-off) | 014, 8efbb64 |
| Line and branch coverage | 90% | 99.8% of lines, 99.3% of branches (passes in run 014 and CI) | CI, f52fdc5 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | mutants check, c40334b |
| Leakage at FF, before and after recovery | reported | standard cells 45.79 to 27.46 uW at FF (-40%) and 808.14 to 472.38 uW at SS (-42%) on the repaired database; SRAMs 902.3 uW at every corner from their typical view (OpenROAD, default activity) | 014, 8efbb64 |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes; the one-instance check against the port budgets passes at SS and FF (worst setup 66.5 ps at `bn_ready` at SS, worst hold 18.3 ps at `bn_data[198]` at FF) | 014, 8efbb64 |

The design is not signed off.
Run 014 took the level from an empty build folder to GDS, the leakage ECO
and the hand-off views, and `signoff run signoff/bvh.toml` ended
SIGNOFF OPEN: 24 checks pass, among them equivalence, the `rtl`
check, gate simulation, LVS, DRC, parasitics, power and IR drop, placement,
the grid, macros, constraints and crossings, and four classes stay open in
`signoff/pending`:

- routing: one M6 spacing violation between a clock net and a node-buffer
  macro's obstructions, which the router keeps from round 21 to 30.
- slack: setup meets at SS (+1.1 ps); hold misses by up to 1.4 ps on 2
  endpoints at TT and 5.6 ps on 13 endpoints at FF (scan paths between
  collapse-unit registers, and paths from `bn_data` and `scan_in[8]`).
- electrical: 1,058 pins over the 320 ps slew limit at SS.
- clocks: the AXI writer's port registers up to 73.6 ps from the mean
  arrival against 58.8 ps, and 91.7 ps of clock slew at TT on 11 pins.

The final database is the threshold-only repair's (`make repair-vt`,
`POST_ROUTE_REPAIR ?= vt`): it swaps cells between threshold flavours only,
so no cell moves and no wire is routed again, and took setup at SS from
-46.2 ps to +1.1 ps and the pins over the slew limit at SS from 1,253 to
1,058 (runs 013 and 014).
The last hold misses need delay cells, and the slew misses larger drivers
or buffers, so both need a route, and the three repair stages that routed
again lost more than they won (runs 010 to 012; `POST_ROUTE_REPAIR=1` runs
the full repair stage).
The leakage ECO swaps 52,107 cells from LVT to RVT by slack and removes 40%
of the standard cells' leakage at FF and 42% at SS with no timing made
worse; its sign-off on `signoff/bvh_eco.toml` ends SIGNOFF OPEN with 25 checks passing, the frozen checks among
them (no cell added, removed or moved, no net rerouted, ports, logic, tree
and every routed layer unchanged), and the same four classes open.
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
| `make signoff` | the whole flow from synthesis through the threshold-only repair to GDS, then `signoff run signoff/bvh.toml` in both modes (`func`, `shift`) at SS, TT and FF, beside it the project's own checks (scan shift through every chain, the four-state reset simulation, the floorplan check, the Vt mix and the clock arrival at the port registers on the final layout) and the leakage ECO, then `signoff run signoff/bvh_eco.toml` beside the hand-off views and their check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each with its database under `build/`; a stage reruns only when the content of one of its inputs changes |
| `make repair-vt` | the threshold-only post-route repair, whose database the final stage reads by default: setup, slew and hold by threshold swaps on the routed database, no cell moved and no wire routed again (`POST_ROUTE_REPAIR=0` reads the route stage's database instead) |
| `make repair` | the post-route repair stage: slew, capacitance, setup and hold on the extracted routing, then a route of the repaired database on the repair's guides (every net by default, `REPAIR_REROUTE=changed` for the changed nets alone), a second route of the nets of any violation left, and fill |
| `make ir` | the flow's own static IR drop estimate on the final layout, at SS with default activity |
| `make units` | a second synthesis that keeps the hierarchy, and the size of each unit |
| `make buffer-report` | the buffers of the final layout by purpose (clock tree, scan enable, ports, slew and fanout, setup, hold) |
| `make eco`, `make eco-recover` | the leakage ECO on the final layout (threshold swaps by slack, its GDS and Vt check), and OpenROAD's own power recovery on the same database for comparison |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of each mode) and their check in a top of one instance |
| `make scan-shift-fault`, `check-floorplan-fault`, `check-vt-fault`, `xcheck-fault`, `xcheck-gate-fault`, `buffer-report-fault`, `check-views-fault`, `eco-fault`, `eco-footprints-fault` | each own check on a broken copy of its input, which it must fail |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

`.ci/run` calls `make ci`.
In run 014 the stages through routing and then `make signoff` took 6 hours
11 minutes in all (18:01 to 00:12; 8 threads, 14 for the router, 8 and 6
sign-off jobs) on a machine that placed the design in 62 minutes, against
22 in run 011 with the same placement inputs and threads: synthesis, floorplan
and grid 10 minutes, placement 62, the clock tree 15, global route 19,
detailed routing 88 (44.9 GB at its peak, so nothing else may run beside
it), the threshold-only repair 18, the final stage and GDS 12, the level's
sign-off 93 beside the own checks (16) and the ECO (39), and the ECO's
sign-off 91 beside the views (22) and their check.
From synthesis to the level's verdict took 5 hours 18 minutes, over the
five-hour aim on this machine; on run 011's machine the same stages took
2 hours 24 minutes to the level's verdict and about three and a quarter
hours to the views.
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
