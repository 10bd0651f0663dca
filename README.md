# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, built for
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Routed design, run 018](doc/images/bvh_layout.png)

The picture is drawn by `flow/layout_image.py` from the final DEF of run 018
without fill, cells coloured by unit (wires are not drawn): the node-buffer
macros along the north edge with the monitor keep-out (red) between the
pairs, the FIFO macros on the south edge, the ingest in the west, the
contexts and the collapse unit in the middle band, the quantizer and
assembler east of it and the AXI writer in the east.

## Targets and results

`make` now builds run 018's final database (commit e302c31), rebuilt
from an empty build folder on this machine: since run 018 the tree stage
mends the clock-pin slew before routing (larger leaf buffers where SRAM
clock pins load a leaf, a register far from its branch buffer moved to a
leaf), then the route, the threshold-only repair, the slew repair and the
setup round on its routes. Its figures come from the final stage's
reports and from `signoff run signoff/bvh.toml --only
slack,clocks,electrical,routing`; the full sign-off, the leakage ECO and
the hand-off views have not been run on it.
Release 1.0 is run 015 (commit a8e86e0), the last run with a full
sign-off of the level, the leakage ECO on its database and its sign-off
on `signoff/bvh_eco.toml`, and the views; the rows that name run 015 are
from it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | +0.0076 ns, TNS 0, in both modes (sign-off, slack class only); -0.079 ns on the route stage's database before the repairs | 018, e302c31 |
| Hold at every corner | >= 0 | +0.0040 ns at FF, in both modes at SS, TT and FF (sign-off, slack class only); run 015 after its ECO: +0.0200, +0.0135 and +0.0041 ns at SS, TT and FF (its sign-off) | 018, e302c31 |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload), 10.452 (full nodes) | bench, b9e2776 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (first estimate); planned size corrected to 94,007 synthesized cells at CONTEXTS = 3, by unit in doc/floorplan.rst | 102,740 after the clock tree, its hold repair and the post-route repairs (taps, fill and macros aside), 16,373 of them buffers | 018, e302c31 |
| Utilization at the floorplan | 54% | 54.4% (floorplan check on the final DEF) | 015, a8e86e0 |
| Die area | 58,600 to 59,750 um2, 2:1, long side east-west | 343.98 x 171.99 um = 59,161 um2 | 015, a8e86e0 |
| Keep-out | 24 x 24 um at 40% / 60%, all layers | no shape of any layer inside (scripts/check_floorplan.py on the final DEF) | 015, a8e86e0 |
| SLVT share | at most 25% of cells | 0.8% after the repairs (run 018, scripts/check_vt.py); 0.7% after run 015's ECO | 018, e302c31 |
| RVT share after recovery | at least 30% of cells | 83.9% after the ECO, 32.9% before | 015, a8e86e0 |
| Clock arrival (own budget) | mean 400 ps at SS, port registers within 58.8 ps | 341.1 ps; 48.5 ps at SS and 47.5 ps at FF (scripts/check_clock_arrival.py); all port-register items pass at SS, TT and FF (sign-off) | 018, e302c31 |
| Clock slew at TT | 60 ps | 60.554 ps on 1 of 24,965 clock pins (`axi_awaddr_reg[33]`), in both modes (sign-off); run 017: 90.2 ps on 10 pins | 018, e302c31 |
| Slew at SS | 320 ps | 2 pins over at SS, TT and FF in both modes, worst 0.401 ns at `wire18632/A` (sign-off, electrical class); run 017: none | 018, e302c31 |
| Routing and DRC | no violation | 2 router violations, M4 spacing to the keep-out's obstruction at its west edge (sign-off's routing class, 5 of 6 items, and the flow's own report; the route stage itself ended with none); sign-off's DRC and LVS not run on it; run 015: 1 router violation, DRC and LVS pass (sign-off) | 018, e302c31 |
| Static IR drop | 3% per rail | VDD 6.07 mV (0.87%), VSS 6.08 mV (0.87%) at the workload's activity (sign-off) | 015, a8e86e0 |
| Line and branch coverage | 90% | 99.8% of lines, 99.3% of branches (passes in run 015 and CI) | CI, f52fdc5 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | mutants check, c40334b |
| Leakage at FF, before and after recovery | reported | standard cells 45.79 to 27.61 uW at FF (-40%) and 808.15 to 474.57 uW at SS (-41%) on the repaired database; SRAMs 902.3 uW at every corner from their typical view (OpenROAD, default activity) | 015, a8e86e0 |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes; the one-instance check against the port budgets passes at SS and FF (worst setup 66.7 ps at `bn_ready` at SS, worst hold 40.2 ps at `bn_data[61]` at FF) | 015, a8e86e0 |

The design is not signed off.
On run 015's final database `signoff run signoff/bvh.toml` passed every
timing item of setup and hold in both modes at SS, TT and FF, and 25
checks, among them equivalence, the `rtl` check, gate simulation, LVS,
DRC, parasitics, power and IR drop, placement, the grid, macros,
constraints and crossings. It ended SIGNOFF FAIL only because the pending
row of the slack class was still in place (a row under which nothing
fails must go); this run's commit removes it, and `signoff run signoff/bvh.toml --only slack`
then passed the class, 36 of 36 items, on the same database.
Three classes stayed open in `signoff/pending` after run 015: routing
(one M6 spacing violation at the keep-out), electrical (1,058 pins over
the slew limit at SS) and clocks (port registers up to 73.5 ps from the
mean against 58.8 ps, and 91.7 ps of clock slew at TT on 11 pins).

Run 016 (commits 7a85a2d and 0c835c8, `POST_ROUTE_REPAIR=slew`) tried the
slew class and the routing class after routing, on the same threshold-only
repair's database: slew repair on an estimate with twice the wire
resistance and capacitance, to match the routed nets' detours, and the
route stage's violation routed again beside a clearance obstruction. Its
final stage read 57 pins over the slew limit and no router violation, but
setup at SS fell to -164.0 ps, because 688 of its 774 buffers were BUFx2
long-wire buffers, sized with no wire on their nets.
Run 017 added the setup round on those routes (`make repair-setup`): on
the extraction of run 016's routed database, SLVT at their size for the
17 clock buffers of the late port registers' paths (no wire changed),
larger drivers for the 50 nets over the slew limit, setup by sizing and
5 hold buffers, then a route of the 140 nets that changed. Its final stage
reads setup +1.9 ps at SS, hold +3.9 ps at FF, no pin over the slew limit
at SS or FF, no router violation and the port registers within 50.0 ps of
the mean (runs/017). `signoff run signoff/bvh.toml --only slack,clocks,electrical` passed every setup and hold item in both modes at SS, TT and FF (setup +0.2 ps, hold +3.9 ps), every slew, capacitance and fanout item and the port registers at every corner; the clock-pin slew at TT still fails on 10 pins (90.2 ps against 60 ps).
A first try that also made two clock buffers larger and moved one
register's clock pin took hold at FF to -54.0 ps once those clock nets
were routed again, so the step now changes thresholds alone.

Run 018 (commits 22164e8 and e302c31) rebuilt the level from an empty
build folder with the clock-pin slew mended at the tree stage, before
routing (`flow/clock_slew.tcl`): the leaves that carry SRAM clock pins
got larger buffers, and `axi_bready`, left 91 um from a branch buffer,
moved to a leaf. The tree stage now runs in two sessions, since in one
session the leaves that the SRAM pins joined were estimated without their
wires. The route stage ended with no violation, the M6 violation of runs
010 to 015 gone with the new tree. After the repairs and the setup round
the final stage reads setup +7.6 ps at SS, hold +4.0 ps at FF and the port
registers within 48.5 ps of the mean (runs/018).
`signoff run signoff/bvh.toml --only slack,clocks,electrical,routing`
passed every setup and hold item in both modes at SS, TT and FF and every
port-register item; the clock-pin slew at TT fails on one pin at
60.554 ps against 60 ps (run 017: 90.2 ps on 10 pins), behind a leaf that
the step grew at its limit of 70 ps at SS on the placement estimate; two
pins are over the slew limit (0.401 ns at most), and the repair stage's
incremental routes left two M4 spacing violations against the keep-out's
obstruction, which a route beside clearance obstructions moved but did
not remove.
The project's own checks pass on run 018's final layout: scan shift through
all 16 chains, the four-state reset simulation, the floorplan, the Vt mix
and the clock arrival.

Run 015's final database is the repair stage's hold step (`make repair
POST_ROUTE_REPAIR=hold`) on the threshold-only repair's database
(`make repair-vt`). The threshold-only repair swaps cells between threshold
flavours only, so no cell moves and no wire is routed again, and took setup
at SS from -46.2 ps to +1.1 ps (runs 013 and 014). The hold step then adds
63 hold buffers, moves no other cell and routes only their 126 nets
again, with the 5 nets of one register whose pin stopped earlier
incremental routes (one of them a gated-clock leaf net); it took hold at FF from -5.6 ps to +4.1 ps
for 0.4 ps of setup (run 015). The three earlier repairs that routed
again lost more than they won: full second routes, and an incremental
route after clock-buffer changes (runs 010 to 012; `POST_ROUTE_REPAIR=1`
runs that full repair).
The leakage ECO swaps 51,937 cells from LVT to RVT by slack and removes 40%
of the standard cells' leakage at FF and 41% at SS with no timing made
worse; its sign-off on `signoff/bvh_eco.toml` ends SIGNOFF OPEN with 27
checks passing, setup and hold among them, and the frozen checks (no cell
added, removed or moved, no net rerouted, ports, logic, tree and every
routed layer unchanged), with the same three classes open.
The views pass their check in a top of one instance at SS and FF.
Of the project's own checks, scan shift through all 16 chains of the final
netlist, the four-state reset simulation, the floorplan check and the Vt mix
pass on run 015's layout, where the clock arrival failed at 73.4 ps; on run
018's final layout all five pass (clock arrival 48.5 ps).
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
| `make signoff` | the whole flow from synthesis through the threshold-only repair and the post-route repair to GDS, then `signoff run signoff/bvh.toml` in both modes (`func`, `shift`) at SS, TT and FF, beside it the project's own checks (scan shift through every chain, the four-state reset simulation, the floorplan check, the Vt mix and the clock arrival at the port registers on the final layout) and the leakage ECO, then `signoff run signoff/bvh_eco.toml` beside the hand-off views and their check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final` | the flow stage by stage, each with its database under `build/`; a stage reruns only when the content of one of its inputs changes |
| `make repair-vt` | the threshold-only post-route repair: setup, slew and hold by threshold swaps on the routed database, no cell moved and no wire routed again (`POST_ROUTE_REPAIR=vt` has the final stage read its database, `POST_ROUTE_REPAIR=0` the route stage's) |
| `make repair` | the post-route repair stage: with `POST_ROUTE_REPAIR=slew` (the default) slew repair on an estimate calibrated to the routed nets' detours, setup repair without new nets and hold buffers on the threshold-only repair's database, with a full global route that takes the changed nets only, and the route stage's violation at the keep-out routed again beside a clearance obstruction; with `POST_ROUTE_REPAIR=hold` hold buffers alone on that database (run 015); with `POST_ROUTE_REPAIR=1` slew, capacitance, setup and hold on the route stage's database; then a route of the nets that repair changed on the repair's guides (`REPAIR_REROUTE=all` routes every net again), a second route of the nets of any new violation, and fill |
| `make repair-setup` | the setup round on the repair stage's routed database, whose database the final stage reads by default (`POST_ROUTE_REPAIR=slew`): extraction in a session of its own, then SLVT at their size for the clock buffers of the late port registers, larger drivers for the nets over the slew limit, setup by sizing and hold buffers, and a route of the nets that changed (run 017) |
| `make ir` | the flow's own static IR drop estimate on the final layout, at SS with default activity |
| `make units` | a second synthesis that keeps the hierarchy, and the size of each unit |
| `make buffer-report` | the buffers of the final layout by purpose (clock tree, scan enable, ports, slew and fanout, setup, hold) |
| `make eco`, `make eco-recover` | the leakage ECO on the final layout (threshold swaps by slack, its GDS and Vt check), and OpenROAD's own power recovery on the same database for comparison |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of each mode) and their check in a top of one instance |
| `make scan-shift-fault`, `check-floorplan-fault`, `check-vt-fault`, `xcheck-fault`, `xcheck-gate-fault`, `buffer-report-fault`, `check-views-fault`, `eco-fault`, `eco-footprints-fault` | each own check on a broken copy of its input, which it must fail |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

`.ci/run` calls `make ci`.
In run 014 the stages from synthesis through routing and the threshold-only
repair took 3 hours 32 minutes on this machine (8 threads, 14 for the
router): synthesis, floorplan and grid 10 minutes, placement 62 (22 on run
011's machine with the same inputs and threads), the clock tree 15, global
route 19, detailed routing 88 (44.9 GB at its peak) and the threshold-only
repair 18.
In run 015 the hold repair took 60 minutes (7 for repair, 49 for the route
of its nets, 46.2 GB at the router's peak, so nothing may run beside it),
the final stage 24 and its GDS and picture 9, the level's sign-off 93
(8 jobs) beside the own checks (14) and the ECO (32, GDS included), and
the ECO's sign-off 99 (6 jobs) beside the views (18) and their check.
In run 016 the repair stage with its slew step took 67 minutes (13 for the
repair session with its full global route of the 1,673 changed nets, 54
for their route, 45.6 GB at the router's peak) and the final stage 10 with
its GDS and picture; the incremental global route of the same nets had
taken about 85 minutes.
In run 017 the setup round took 3 hours 16 minutes: 10 minutes for its
extraction and repair session, and four router sessions, two of which
stopped after about 37 minutes on a pin without access (`DRT-1231`) and
one of which routed two nets again with the whole design checked (47.4 GB
at the largest process's peak). Without those stops it takes about an
hour.
Run 018, from an empty build folder on a new machine of the same size (8
threads, 14 for the router), took about 5 hours 15 minutes from synthesis
to the final stage: synthesis, floorplan and grid 3 minutes, placement 27,
the tree stage 12, global route 10, detailed routing 41 (44.7 GB at its
peak), the threshold-only repair 10, the repair stage 2 hours 12 minutes
(three route tries of 21 to 24 minutes stopped on `DRT-1231`, which
`flow/repair_access_pins.txt` now heads off) and the setup round about 70
minutes, the final stage 9; about 4 hours without the stopped tries.
The sign-off of the level was not run in full on it.
From synthesis to the level's verdict the stage times of runs 014 and 015
add up to 6 hours 38 minutes on this machine, over the five-hour aim, and
the path of run 017 (slew repair and setup round) adds about an hour more:
placement and the detailed router are the largest shares, and every
post-route repair's route costs the router's whole-design setup again; on run 011's machine the stages to the level's verdict, without
the hold repair, took 2 hours 24 minutes.
CI took 15.4 minutes on commit ca83cf4 (a clean clone with an empty home, on
an idle machine), 18.8 minutes on commit ceb9600 beside the ECO's
sign-off with `SIGNOFF_JOBS=4`, and 29.2 minutes on commit 7adcdff on
run 014's slower machine, beside the ECO's fault target. On commit e0f86c0 it took 26.9 minutes on a clean clone with an empty home, beside run 016's setup-round session, and 32.1 minutes on commit f0cd53a beside run 017's final stage and repair session (`SIGNOFF_JOBS=4`).
On commit e302c31 it took 15.1 minutes on a clean clone with an empty home, beside run 018's final stage and sign-off (`SIGNOFF_JOBS=4`).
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
