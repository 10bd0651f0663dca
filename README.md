# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, built for
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Routed design, run 010](doc/images/bvh_layout.png)

The picture is drawn by `flow/layout_image.py` from the final DEF of run 010
without fill, cells coloured by unit (wires are not drawn): the node-buffer
macros along the north edge with the monitor keep-out (red) between the
pairs, the FIFO macros on the south edge, the ingest in the west, the
contexts and the collapse unit in the middle band, the quantizer and
assembler east of it and the AXI writer in the east.

## Targets and results

Sign-off figures are from `signoff run signoff/bvh.toml` on the final
database of run 010 (commit c281a5a for the final stage; the layout of commit
54e1b56), which was routed but not repaired after routing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | -0.046 ns, TNS -4.67 ns on 303 endpoints (sign-off) | 010, c281a5a |
| Hold at every corner | >= 0 | -0.012 ns at SS, -0.009 ns at TT and FF, 13 endpoints at FF (sign-off) | 010, c281a5a |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload), 10.452 (full nodes) | bench, b9e2776 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (first estimate); planned size corrected to 94,007 synthesized cells at CONTEXTS = 3, by unit in doc/floorplan.rst | 102,065 after the clock tree and hold repair (taps, fill and macros aside), 15,698 of them buffers | 010, 3613da2 |
| Utilization at the floorplan | 54% | 54.0% | 010, 3613da2 |
| Die area | 58,600 to 59,750 um2, 2:1, long side east-west | 343.98 x 171.99 um = 59,161 um2 | 010, 3613da2 |
| Keep-out | 24 x 24 um at 40% / 60%, all layers | no shape of any layer inside (scripts/check_floorplan.py on the final DEF) | 010, c281a5a |
| SLVT share | at most 25% of cells | 0.1% | 010, c281a5a |
| RVT share after recovery | at least 30% of cells | 32.9% before any recovery; the leakage ECO has not run on a closed database | 010, c281a5a |
| Clock arrival (own budget) | mean 400 ps at SS, port registers within 58.8 ps | 343.7 ps; 73.6 ps at SS, 61.1 ps at TT (sign-off) | 010, c281a5a |
| Clock slew at TT | 60 ps | 91.7 ps on 11 clock pins in the AXI writer's corner (sign-off) | 010, c281a5a |
| Slew at SS | 320 ps | 1,253 pins over, worst 872 ps (sign-off, before post-route repair) | 010, c281a5a |
| Routing and DRC | no violation | 1 router violation (M6 metal spacing between a clock net and a macro's obstructions); DRC and LVS pass (sign-off) | 010, c281a5a |
| Static IR drop | 3% per rail | VDD 6.06 mV (0.87%), VSS 6.08 mV (0.87%) at the workload's activity (sign-off) | 010, c281a5a |
| Line and branch coverage | 90% | 99.8% of lines, 99.3% of branches (passes in run 008 and CI) | CI, f52fdc5 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | mutants check, c40334b |
| Leakage at FF, before and after recovery | reported | 0.943 mW at FF and 1.66 mW at SS before recovery, 0.902 mW of each the SRAMs' typical view (final stage, default activity); the ECO's swap has not yet run | 010, c281a5a |

The design is not signed off.
Run 010 took the level from a clean clone through a detailed route that
converged (28,515 violations after the first round, 1 after round 30) to GDS
and a full sign-off verdict in both modes, `func` and `shift`, at SS, TT and
FF.
Equivalence, the `rtl` check, gate simulation, LVS, DRC, parasitics, power
and IR drop, placement, the grid, macros, constraints and crossings pass.
Setup and hold, slew and the clock checks stay open (`signoff/pending`).
The post-route repair stage fixes the setup, hold and slew misses of this
layout on its own estimate, but its incremental route has not yet finished
(runs/010).
Its first try extracted in the same session, which drops the router's
patches, its second ran beside the sign-off under a memory limit, and its
third and fourth stopped on ``DRT-1231``, a pin without an access point, in
their third round (from 12,485 and 26,265 violations down to 335 and 1,501).
Of the project's own checks, scan shift through all 16 chains of the final
netlist, the four-state reset simulation, the floorplan check and the Vt mix
pass; the clock arrival fails at 73.6 ps.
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
| `make repair` | the post-route repair stage: slew, capacitance, setup and hold on the extracted routing, then a route of the repaired database on the repair's guides (every net by default, `REPAIR_REROUTE=changed` for the changed nets alone), a second route of the nets of any violation left, and fill |
| `make ir` | the flow's own static IR drop estimate on the final layout, at SS with default activity |
| `make units` | a second synthesis that keeps the hierarchy, and the size of each unit |
| `make buffer-report` | the buffers of the final layout by purpose (clock tree, scan enable, ports, slew and fanout, setup, hold) |
| `make eco`, `make eco-recover` | the leakage ECO on the final layout (threshold swaps by slack, its GDS and Vt check), and OpenROAD's own power recovery on the same database for comparison |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of each mode) and their check in a top of one instance |
| `make scan-shift-fault`, `check-floorplan-fault`, `check-vt-fault`, `xcheck-fault`, `xcheck-gate-fault`, `buffer-report-fault`, `check-views-fault`, `eco-fault`, `eco-footprints-fault` | each own check on a broken copy of its input, which it must fail |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

`.ci/run` calls `make ci`.
`make signoff` takes about three hours.
In run 010 synthesis, floorplan and grid took 4 minutes, placement 40, the
clock tree 9 and global route 13 (8 threads), detailed routing 50 (14
threads, 31 rounds, 44.5 GB of memory at its peak, so nothing else may run
beside it), the final stage and GDS 6, and the sign-off command 43 with 12
jobs; the post-route repair stage, which also needs the machine to itself,
has not yet run to its end.
CI took 13.9 minutes on commit d6ca583 beside a sign-off run, against 28 to
33 minutes on earlier commits.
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
