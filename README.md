# unurgunite-bvh

unurgunite-bvh is the 8-wide BVH node emitter of a GPU's acceleration-structure
build engine.
It takes refit binary radix trees from the hierarchy builder, one treelet of up
to 256 primitives at a time, collapses each treelet into 80-byte wide nodes with
8-bit quantized child boxes, and writes them to memory over a 512-bit AXI4 write
port.
The block is one flat hard macro in ASAP7 with seven SRAM macros, built for
850 MHz (1.176 ns) at SS (0.63 V, 100 C) with hold at FF.

![Routed design, run 019](doc/images/bvh_layout.png)

The picture is drawn by `flow/layout_image.py` from the final DEF of run 019
without fill, cells coloured by unit (wires are not drawn): the node-buffer
macros along the north edge with the monitor keep-out (red) between the
pairs, the FIFO macros on the south edge, the ingest in the west, the
contexts and the collapse unit in the middle band, the quantizer and
assembler east of it and the AXI writer in the east.

## Targets and results

`make` now builds run 019's final database (commit aafb5c0): run 018's
stages, rebuilt from an empty build folder on its machine (the tree stage
mends the clock-pin slew before routing; then the route, the
threshold-only repair, the slew repair and the setup round on its
routes), and since run 019 the touch-up on the setup round's routes
(`make touchup`), which mends the last misses by ECO on the routed
database: larger drivers for two leaf clock nets near 60 ps of clock slew
at TT, a buffer halfway along each of the two nets still over the slew
limit, and two cells moved 1 um off the keep-out where the router had left
spacing violations.
**`signoff run signoff/bvh.toml` passes on run 019's final database:
SIGNOFF PASS**, 28 checks passing and none open (`signoff/pending` is
empty), in both modes at SS, TT and FF, from the run that `make signoff`
starts (the level's run was started again by hand 8 minutes in, with the
same command, after its three stale pending rows were removed; runs/019).
The leakage ECO, its sign-off and the views were built from the same
`make signoff`: the ECO (`ECO PASS`, doc/eco.rst) and the views with
their check (`VIEWS PASS` at SS and FF) passed; the ECO's sign-off on
`signoff/bvh_eco.toml` had passed every check from lock to IR drop, the
frozen checks among them, when the machine was shut down, before its
routing class, goals and record ran, and `signoff run --release` had not
finished on either configuration (runs/019). The build folder was lost
with that machine. Run 020, one `make signoff` from a clean checkout of
commit 69cbd39 with `--release`, was to give both sign-offs and both
release runs; on its slower machine it had reached the setup round's second route session when
the working session ended, figure for figure as runs 018 and 019.
Release 1.0 is therefore not made: no commit has yet had its release run
end in SIGNOFF PASS on both configurations.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.176 ns, WNS >= 0 | +0.0078 ns, TNS 0, in both modes (sign-off; worst path into the FIFO macro `u_fifo_0`, through its typical-only view); -0.079 ns on the route stage's database before the repairs | 019, aafb5c0 |
| Hold at every corner | >= 0 | +0.0209, +0.0128 and +0.0038 ns at SS, TT and FF, in both modes (sign-off) | 019, aafb5c0 |
| Node interval | max(8, 36 / CONTEXTS) = 12 cycles | 6.917 (workload), 10.452 (full nodes); `full_node_rate_excess_cycles` -1.548 (sign-off goal, at most 0) | bench, b9e2776; 019 |
| Contexts | 3 to 5 | 3 | 001 |
| Placed cells | about 50,000 (first estimate); planned size corrected to 94,007 synthesized cells at CONTEXTS = 3, by unit in doc/floorplan.rst | 102,742 after the clock tree, its hold repair, the post-route repairs and the touch-up (taps, fill and macros aside), 16,375 of them buffers | 019, aafb5c0 |
| Utilization at the floorplan | 54% | 54.39% (floorplan check on the final DEF) | 019, aafb5c0 |
| Die area | 58,600 to 59,750 um2, 2:1, long side east-west | 343.98 x 171.99 um = 59,161 um2 (sign-off goal) | 019, aafb5c0 |
| Keep-out | 24 x 24 um at 40% / 60%, all layers | no shape of any layer inside (scripts/check_floorplan.py on the final DEF) | 019, aafb5c0 |
| SLVT share | at most 25% of cells | 0.8% after the repairs (scripts/check_vt.py); 0.4% after the ECO | 019, aafb5c0 |
| RVT share after recovery | at least 30% of cells | 84.9% after the ECO, 32.6% before (scripts/check_vt.py and the ECO's summary) | 019, aafb5c0 |
| Clock arrival (own budget) | mean 400 ps at SS, port registers within 58.8 ps | 341.5 ps; 48.7 ps at SS and 47.8 ps at FF (scripts/check_clock_arrival.py); sign-off: 48.7, 47.2 and 47.8 ps at SS, TT and FF | 019, aafb5c0 |
| Clock slew at TT | 60 ps | 53.786 ps at worst, 0 of 24,965 clock pins over, in both modes (sign-off); run 018: 60.554 ps on 1 pin | 019, aafb5c0 |
| Slew at SS | 320 ps | 0 pins over at SS, TT and FF in both modes; worst 0.313 ns at SS (sign-off); capacitance and fanout pass | 019, aafb5c0 |
| Routing and DRC | no violation | 0 router violations, no open or short (sign-off's routing class); DRC and LVS pass (sign-off) | 019, aafb5c0 |
| Static IR drop | 3% per rail | VDD 5.49 mV (0.79%), VSS 5.96 mV (0.85%) at the workload's activity, 87.26 mW at TT (sign-off) | 019, aafb5c0 |
| Line and branch coverage | 90% | 99.8% of lines, 99.3% of branches (passes in run 015 and CI) | CI, f52fdc5 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | mutants check, c40334b |
| Leakage at FF, before and after recovery | reported | standard cells 45.95 to 24.87 uW at FF (-46%) and 813.72 to 445.86 uW at SS (-45%) by the swap on the final database; SRAMs 902.3 uW at every corner from their typical view (OpenROAD, default activity) | 019, aafb5c0 |
| Hand-off views | LEF, Liberty at SS and FF, netlist, SPEF, SDC | GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes, from the ECO's database; the one-instance check against the port budgets passes at SS and FF (worst setup 76.6 ps at `bn_ready` at SS, worst hold 40.8 ps at `bn_data[34]` at FF) | 019, aafb5c0 |

### What is closed and what is open

- Closed on run 019 (aafb5c0): every class of the level's sign-off,
  routing, DRC and LVS, setup and hold in both modes at SS, TT and FF,
  slew, capacitance and fanout, the clocks (port registers and clock-pin
  slew at TT), parasitics, power and IR drop, equivalence, the `rtl` check
  and gate simulation; the project's own checks (scan shift through all 16
  chains, the four-state reset simulation, the floorplan, the Vt mix and
  the clock arrival); the leakage ECO and the views' check.
- Open: the ECO's sign-off in full and `signoff run --release` on both
  configurations, and one `make signoff` from a clean checkout that gives
  all of them in one run. Run 020 is that run, started from a clean clone
  of commit 69cbd39; it repeated runs 018 and 019 figure for figure as far
  as it went (the setup round's second route session), but its machine takes about 9 h 30 min for
  the whole of it, longer than a working session
  (runs/020-release-rebuild.rst).
- Open: the run-time aim of five hours from synthesis to the verdict;
  about 5 h 15 min on run 018's and 019's machine (stage times below).

How runs 008 to 018 closed the classes one by one, and the attempts that
did not, is in runs/ (runs/README.rst has the table): the rebuilt tree
without a delay chain at its root (runs 009 to 011), the threshold-only
repair (runs 013 and 014), hold buffers after routing (run 015), slew
repair on routed nets and the setup round (runs 016 and 017), the
clock-pin slew mended at the tree stage (run 018) and the touch-up
(run 019).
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
| `make signoff` | the whole flow from synthesis through the threshold-only repair, the post-route repair, the setup round and the touch-up to GDS, then `signoff run signoff/bvh.toml` in both modes (`func`, `shift`) at SS, TT and FF, beside it the project's own checks (scan shift through every chain, the four-state reset simulation, the floorplan check, the Vt mix and the clock arrival at the port registers on the final layout) and the leakage ECO, then `signoff run signoff/bvh_eco.toml` beside the hand-off views and their check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `repair-vt`, `repair`, `repair-setup`, `touchup`, `final` | the flow stage by stage, each with its database under `build/`; a stage reruns only when the content of one of its inputs changes |
| `make repair-vt` | the threshold-only post-route repair: setup, slew and hold by threshold swaps on the routed database, no cell moved and no wire routed again (`POST_ROUTE_REPAIR=vt` has the final stage read its database, `POST_ROUTE_REPAIR=0` the route stage's) |
| `make repair` | the post-route repair stage: with `POST_ROUTE_REPAIR=slew` (the default) slew repair on an estimate calibrated to the routed nets' detours, setup repair without new nets and hold buffers on the threshold-only repair's database, with a full global route that takes the changed nets only, and the route stage's violation at the keep-out routed again beside a clearance obstruction; with `POST_ROUTE_REPAIR=hold` hold buffers alone on that database (run 015); with `POST_ROUTE_REPAIR=1` slew, capacitance, setup and hold on the route stage's database; then a route of the nets that repair changed on the repair's guides (`REPAIR_REROUTE=all` routes every net again), a second route of the nets of any new violation, and fill |
| `make repair-setup` | the setup round on the repair stage's routed database, whose database the touch-up reads (`POST_ROUTE_REPAIR=slew`): extraction in a session of its own, then SLVT at their size for the clock buffers of the late port registers, larger drivers for the nets over the slew limit, setup by sizing and hold buffers, and a route of the nets that changed (run 017) |
| `make touchup` | the touch-up on the setup round's routed database, whose database the final stage reads by default: extraction, a TT session that lists the clock nets with a register clock pin at or over 59 ps of slew at TT, then larger drivers for those nets, a buffer halfway along each net still over the slew limit whose driver is already the largest, setup and hold repair as in the setup round, the cells of router violations within 1 um of the keep-out moved out of that band, and a route of the nets that changed, globally on M6 and M7 (run 019; `POST_ROUTE_REPAIR=setup` has the final stage read the setup round's database) |
| `make ir` | the flow's own static IR drop estimate on the final layout, at SS with default activity |
| `make units` | a second synthesis that keeps the hierarchy, and the size of each unit |
| `make buffer-report` | the buffers of the final layout by purpose (clock tree, scan enable, ports, slew and fanout, setup, hold) |
| `make eco`, `make eco-recover` | the leakage ECO on the final layout (threshold swaps by slack, its GDS and Vt check), and OpenROAD's own power recovery on the same database for comparison |
| `make views`, `make check-views` | the hand-off views (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of each mode) and their check in a top of one instance |
| `make scan-shift-fault`, `check-floorplan-fault`, `check-vt-fault`, `xcheck-fault`, `xcheck-gate-fault`, `buffer-report-fault`, `check-views-fault`, `eco-fault`, `eco-footprints-fault` | each own check on a broken copy of its input, which it must fail |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

`.ci/run` calls `make ci`.
Stage times (8 threads, 14 for the router; each run's record has its own):

| Stage | Run 008 | Run 018 / 019 | Run 020 (slower machine) |
|---|---|---|---|
| Synthesis, floorplan, grid | | 3 min | 5 min |
| Placement | 75 min | 27 min | 42 min (CI beside it) |
| Tree stage | | 12 min | 13 min |
| Global route | | 10 min | 17 min |
| Detailed route | 46 min for one of two rounds | 41 min (router 37, 44.7 GB peak), one round, no violation left | 87 min (router 78.7, 44.6 GB peak) |
| Threshold-only repair | | 10 min | 18 min |
| Repair stage (slew) | | 2 h 12 min, about 40 without three `DRT-1231` stops | 2 h 14 min (session 15.5 min, first route 65, route of its 2 violations at the keep-out 54) |
| Setup round | | about 70 min (two routes, 59) | more than 1 h 32 min (extraction 2 min, session 10, first route 79, second route not finished) |
| Touch-up | | 32 min (route 26) | not reached |
| Final stage with GDS and picture | | 7 to 9 min | not reached |
| Level sign-off | 96 min | 44 min (8 jobs) | not reached |
| Own checks, ECO, ECO sign-off, views | | beside the level's sign-off: own checks about 10 min, ECO 24, views about 10 | not reached |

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
session (runs/020-release-rebuild.rst). One post-route stage with a single
route in place of three is the change that this points at; it is not made.
CI took 15.1 minutes on commit e302c31 on a clean clone with an empty home
(beside run 018's final stage and sign-off, `SIGNOFF_JOBS=4`), 23.4 minutes
on aafb5c0 (beside run 019's sign-offs) and 29.0 minutes on 69cbd39
(beside run 020's synthesis and placement on the slower machine).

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
