# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, built for
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Design after global routing, run 007](doc/images/bvh_clock_tree.png)

The picture is the globally routed database of run 007, cells coloured by
unit: the node-buffer macros along the north edge with the monitor keep-out
(red) between the pairs, the FIFO macros on the south edge, the ingest in the
west, the contexts in the band under the node buffer and the AXI writer in the
east.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | -0.049 ns, TNS -1.79 ns on global-route parasitics; not extracted yet | 007, f52fdc5 |
| Hold at FF | >= 0 | -0.047 ns, TNS -5.72 ns on global-route parasitics | 007, f52fdc5 |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload), 10.452 (full nodes) | bench, b9e2776 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (estimate) | 104,339 after the clock tree and hold repair (taps and macros aside) | 007, c18f804 |
| Utilization at the floorplan | 54% | 54.0% | 007, b983fa3 |
| Outline | 2:1, long side east-west | 343.98 x 171.99 um die | 007, b983fa3 |
| Keep-out | 24 x 24 um at 40% / 60% | checked by scripts/check_floorplan.py on the CI placement | CI, 5b644f4 |
| SLVT share | at most 25% of cells | 0.3% after the clock tree | 007, c18f804 |
| RVT share after recovery | at least 30% of cells | 36.0% after the clock tree, before any recovery; ECO not built | 007, c18f804 |
| Clock arrival (own budget) | mean 300 ps at SS, port registers within 30 ps | 520.7 ps, 77.3 ps (global-route parasitics) | 007, f52fdc5 |
| Routing and DRC | no violation | 38,804 router violations after the first round; not finished | 007, 3a47fbe |
| Static IR drop | 3% per rail | 2.30% VDD, placement estimate with default activity | 004 |
| Line and branch coverage | 90% | 99.8% of lines, 99.3% of branches | CI, f52fdc5 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | CI, f52fdc5 |
| Leakage at FF, before and after recovery | reported | not built | |

The design is not signed off.
The flow scripts now cover synthesis, the clock tree, repair at SS and FF,
global and detailed routing, fill, the final database and the GDS, and
`make signoff` runs the sign-off command and the project's own checks on the
result.
The fill, final and GDS steps have been tried only on an unrouted copy of the
database.
Run 007, from a clean clone, stopped in detailed routing: the first round took
67 minutes and left 38,804 violations, most of them on M2, so no final
database, GDS or sign-off verdict exists yet.
Every check that needs them is listed in `signoff/pending` with the best
figure so far.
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
| `make signoff` | the whole flow from synthesis to GDS, then `signoff run signoff/bvh.toml` in both modes (`func`, `shift`) at SS and FF, then the project's own checks: scan shift through every chain, the four-state reset simulation, the floorplan check, the Vt mix and the clock arrival at the port registers on the final layout |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each with its database under `build/`; a stage reruns only when the content of one of its inputs changes |
| `make scan-shift-fault`, `check-floorplan-fault`, `check-vt-fault`, `xcheck-fault` | each own check on a broken copy of its input, which it must fail |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

`.ci/run` calls `make ci`.
`make signoff` takes hours: in run 007 placement took 75 minutes and each
detailed-routing round 40 to 67 minutes, with 42 GB of memory at its peak.
CI took 33 minutes on commit 0a379a1 on 15 cores, over the 20-minute aim.
On f52fdc5 and 5b644f4 its checks took 32 and 8 minutes with fewer threads,
beside the flow runs.
The block is one flat level, so flat timing across a hierarchy does not apply.

## Documents

- `doc/specification.rst`: the function, arithmetic, node format, ordering and resets.
- `doc/interface.rst`: ports, ring registers and reset behaviour.
- `doc/floorplan.rst`, `doc/clocking.rst`: the floorplan and clocking plan with their sizes and margins, and the clock tree as built.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst`: the testbench, the scan shift check and their runs.
- `doc/design_review.rst`: the findings of the plan's review and what covers each.
- `runs/`: the run table and a record of each run that decided something.
