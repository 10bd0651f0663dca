# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, built for
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Routed design, run 008](doc/images/bvh_layout.png)

The picture is drawn by `flow/layout_image.py` from the final DEF of run 008
without fill, cells coloured by unit (wires are not drawn; the placement is
that of run 007): the node-buffer macros along the north edge with the monitor keep-out
(red) between the pairs, the FIFO macros on the south edge, the ingest in the
west, the contexts and the collapse unit in the band under the node buffer and
the AXI writer in the east.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | -0.057 ns, TNS -6.27 ns (sign-off, extracted) | 008, e167c0c |
| Hold at FF | >= 0 | -0.062 ns, TNS -10.99 ns (sign-off, extracted) | 008, e167c0c |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload), 10.452 (full nodes) | bench, b9e2776 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (first estimate); planned size corrected to 94,007 synthesized cells at CONTEXTS = 3, by unit in doc/floorplan.rst | 104,339 after the clock tree and hold repair (taps, fill and macros aside) | 008, e167c0c |
| Utilization at the floorplan | 54% | 54.0% | 007, b983fa3 |
| Outline | 2:1, long side east-west | 343.98 x 171.99 um die | 007, b983fa3 |
| Keep-out | 24 x 24 um at 40% / 60%, all layers | no cell or supply shape inside; 57 signal wire and via shapes, up to 9.9 um deep (scripts/check_floorplan.py on the final DEF) | 008, 4b2e814 |
| SLVT share | at most 25% of cells | 0.3% | 008, e167c0c |
| RVT share after recovery | at least 30% of cells | 36.0% before any recovery; leakage ECO not built | 008, e167c0c |
| Clock arrival (own budget) | mean 300 ps at SS, port registers within 30 ps | 500.9 ps, 89.4 ps (extracted) | 008, e167c0c |
| Routing and DRC | no violation | 28,724 router violations after one round; sign-off: 18,166 router violations, 2,049 shorts, no open net; 1,338 DRC markers of 19 rules in 126 of 630 windows; LVS 692 shorts | 008, e167c0c |
| Static IR drop | 3% per rail | not judged by sign-off, whose power run could not read its parasitics; the flow's own estimate (`make ir`, default activity) reads VDD 9.52% in one row north of the FIFO macros, VSS 1.42% | 008, 6b46a99 |
| Line and branch coverage | 90% | 99.8% of lines, 99.3% of branches (passes in run 008 and CI) | CI, f52fdc5 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | mutants check, c40334b |
| Leakage at FF, before and after recovery | reported | 0.94 mW before recovery (0.90 mW of it the SRAMs' typical view), default activity; no recovery yet | 008, e167c0c |

The design is not signed off.
Run 008 took the level from a clean clone to GDS and a full sign-off verdict
in both modes, `func` and `shift`, at SS, TT and FF: SIGNOFF FAIL.
Its misses are listed in `signoff/pending` with their figures; the other
failures were pending rows under which nothing failed any more, and the
structure and crossing entries that the run asked for, which since pass
(`signoff run --only structure,crossings` on the same layout).
With the renewed list a new run of that layout is expected to read SIGNOFF
OPEN; that run has not been made.
Of the project's own checks, scan shift through all 16 chains of the final
netlist, the four-state reset simulation and the Vt mix pass; the clock
arrival and the keep-out (57 wire shapes left by the router) fail.
Detailed routing stops after its first round (46 minutes, 28,724 violations
left), so routing, DRC and LVS fail, and the routed timing is not yet
repaired.
Power and IR drop were not judged: the flops that drive the AXI output ports
carry the ports' names, so the SPEF nodes of those ports' nets read as pins of
the flops (run 008).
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
| `make signoff` | the whole flow from synthesis to GDS, then `signoff run signoff/bvh.toml` in both modes (`func`, `shift`) at SS and FF, then the project's own checks: scan shift through every chain, the four-state reset simulation, the floorplan check, the Vt mix and the clock arrival at the port registers on the final layout, then the leakage ECO and `signoff run signoff/bvh_eco.toml` |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each with its database under `build/`; a stage reruns only when the content of one of its inputs changes |
| `make repair` | the post-route repair stage: slew, capacitance, setup and hold on the extracted routing, then an incremental route of the changed nets and fill |
| `make ir` | the flow's own static IR drop estimate on the final layout, at SS with default activity |
| `make units` | a second synthesis that keeps the hierarchy, and the size of each unit |
| `make buffer-report` | the buffers of the final layout by purpose (clock tree, scan enable, ports, slew and fanout, setup, hold) |
| `make eco`, `make eco-recover` | the leakage ECO on the final layout (threshold swaps by slack, its GDS and Vt check), and OpenROAD's own power recovery on the same database for comparison |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of each mode) and their check in a top of one instance |
| `make scan-shift-fault`, `check-floorplan-fault`, `check-vt-fault`, `xcheck-fault`, `xcheck-gate-fault`, `buffer-report-fault`, `check-views-fault`, `eco-fault`, `eco-footprints-fault` | each own check on a broken copy of its input, which it must fail |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

`.ci/run` calls `make ci`.
`make signoff` takes hours: in runs 007 and 008 placement took 75 minutes, the
clock tree 25, global route 15, detailed routing 55 (one round, 42 GB of
memory at its peak), the final stage and GDS 9, and the sign-off command 96
with 12 jobs (its router check ran alone for the last 29).
CI took 33 minutes on commit 0a379a1 on 15 cores, over the 20-minute aim, 32
on c29fba0 beside the sign-off run of run 008, and 28 on 45ea8a2.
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
