# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, closed at
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Placed design, run 002](doc/images/bvh_placed.png)

The picture is the placed design of run 002: the node-buffer macros along the
north edge with the monitor keep-out (red) between the pairs, the FIFO macros
on the south edge, the ingest in the west and the contexts in the band under
the node buffer.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | +0.001 ns after placement (ideal clocks) | 002, 29bbf53 |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload), 10.452 (full nodes) | bench, b9e2776 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (estimate) | 89,816 (taps and macros aside) | 002, 29bbf53 |
| Utilization at the floorplan | 54% | 54.3% | 002 |
| Outline | 2:1, long side east-west | 352.6 x 176.3 um die | 002 |
| Keep-out | 24 x 24 um at 40% / 60% | checked by scripts/check_floorplan.py | 002 |
| SLVT share | at most 25% of cells | 4 cells (0.004%) after placement | 002 |
| RVT share after recovery | at least 30% of cells | 29.5% before recovery; ECO not built | 002 |
| Hold at FF | >= 0 | not run (no clock tree yet) | |
| Static IR drop | 3% per rail | not run (no routed database yet) | |
| Line and branch coverage | 90% | passes | signoff coverage, 0a379a1 |
| Mutants | 26 of 30, 14 of 20 | passes (29 of 30, 19 of 20 in one draw) | signoff mutants, b9e2776 |

Run 002 placed the RTL of commit 29bbf53. Commit f5f0e4b later shortened
paths in the assembler and the collapse engine and defined addresses at the 2^24 index wrap;
the placement with timing has not been rerun on it, and the CI placement runs
without timing.

The design is not signed off.
The flow ends at placement; the clock tree, routing, the hand-off views and the
leakage ECO are the next work, and every check that needs them is listed in
`signoff/pending`.
Figures that rest on the SRAMs' typical-only Liberty (every path through a
macro) are estimates.

## Using the repository

Tools needed on the PATH: `signoff` (the sign-off command, which decides
whether the design is signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with
OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement (without timing-driven placement), the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stage by stage, each with its database under `build/` |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

`.ci/run` calls `make ci`.
CI took 33 minutes on commit 0a379a1 (15 cores), over the 20-minute aim: synthesis, the placement of 95,000 cells and the mutants take most of it.

## Documents

- `doc/specification.rst`: the function, arithmetic, node format, ordering and resets.
- `doc/interface.rst`: ports, ring registers and reset behaviour.
- `doc/floorplan.rst`, `doc/clocking.rst`: the floorplan and clocking plan with their sizes and margins.
- `doc/integration.rst`: notes for chip integration.
- `doc/verification.rst`: the testbench and its runs.
- `doc/design_review.rst`: the findings of the plan's review and what covers each.
- `runs/`: the run table and a record of each run that decided something.
