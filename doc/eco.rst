Leakage ECO
===========

Timing is closed with SLVT on at most 25% of cells, and leakage is then
recovered by a post-route ECO on the closed database.
The ECO moves cells that have slack to slower threshold flavours.
Only the cells' masters change: no cell is added, removed or moved and no wire
is touched, so nothing is routed again and the GDS is streamed afresh from the
ECO's DEF.
The frozen design's RTL and flow scripts stay as they are, and ``make``
rebuilds the closed database (``build/final``) before the ECO reads it.

The ECO is ``eco/vt_swap.tcl``.
It writes ``build/eco/bvh_emitter`` (``.odb``, ``.def``, ``.v``, ``_pg.v``,
``.spef``, ``.gds``), the list of swaps (``swaps.txt``), a progress log
(``vt_swap.txt``) and the figures before and after (``summary.txt``).
``eco/session.tcl`` reads the views, the database, its SPEF and the SDC, and
``eco/figures.tcl`` takes the figures; both are shared with the comparison
run below.

Method
------

* The candidates are the LVT and SLVT cells with no pin on the clock network.
  Registers, clock gates and clock buffers keep their flavour, so that the
  tree's loads, insertion delay and skew stay as built.
* Six rounds run at slack thresholds of 300, 150, 80, 40, 20 and 5 ps.
  Each round moves every candidate whose worst setup slack, over its pins and
  over SS, TT and FF, clears the threshold one flavour up, SLVT to LVT or LVT
  to RVT.
  All slacks of a round are read before its first swap.
* After each round, setup and hold are checked at SS, TT and FF, hold at FF
  included, and every pin against its slew and capacitance limits.
  A round that breaks a check is partly taken back (below).
* An endpoint that was already below its margin, or a pin already over its
  limit, may stay so but must not get worse by more than 0.05 ps.
* At the end the script checks everything once more, and also that no driver
  has lost its parasitics.
  It prints ``ECO FAIL`` and stops ``make eco`` if any check is broken, and
  ``ECO PASS`` otherwise.
  ``make eco`` then holds the ECO's DEF to its Vt targets with
  ``scripts/check_vt.py --min-rvt 30`` (RVT at least 30%, SLVT at most 25% of
  cells).

The session reads the SS, TT and FF views, the final stage's SPEF at each
corner and the SDC in ``func``.
During the rounds ``scan_en`` and ``test_mode`` are left free, as in the
repair stage, so that the hold checks of the scan paths in ``shift`` are seen
as well.
The figures before and after are taken with both held at 0, as the final
stage reports them.

Take-backs
~~~~~~~~~~

A swap can break a path that it is not on.
An RVT load has a smaller input pin, so its driver speeds up and hold slack
falls on the driver's other paths, and a gate passes on the slowest slew of
all its inputs, side inputs too.
After a round, each pass of up to six takes back the round's swaps around
every endpoint or pin that broke its rule:

* the cells on the endpoint's worst path, the other cells on those nets and
  the drivers of their side inputs
* where none of those moved, the swaps in the fan-in cones of the broken pins
* in the sixth pass, or where neither found a swap, the whole round

A cell taken back keeps its flavour from then on.
Every round therefore ends either clean or exactly as the round before it.

Margins
-------

Setup and hold keep 5 ps at every corner, and the last threshold equals the
setup margin.
The figure comes from how closely the ECO's own timing agrees with sign-off.

* The session is the final stage's: the same tool, SDC (5% derates, 35 ps
  and 8 ps uncertainty) and extraction, read at each corner.
  In run 008 the final stage and sign-off agreed within 0.1 ps on the worst
  slacks (setup -56.7 against -56.74 ps at SS, hold -44.5 ps at SS and
  -61.9 ps at FF in both).
* A swap moves no wire, so the extraction stays that of the closed database.
  Only pin capacitances change, and both tools read them from the same
  Liberty files.
* Sign-off passes a slack of 0 ps.
  The 5 ps kept is about fifty times the difference seen, and it is the
  margin to which the repair stage closes setup and hold, so the ECO spends
  only slack above what repair left.

What stays frozen
-----------------

``eco/footprints.tcl`` runs before the swap and stops the ECO if it fails.
It compares every LVT and SLVT cell of the kit with its RVT twin, 424 pairs,
and requires the same size, pins and obstructions on the routing and cut
layers.
The flavours differ only in their threshold implant, so the routing stays
connected.
The kit's DRC deck has one rule on the threshold layers (VT.AUX.2, LVT, SLVT
and SRAMVT may not overlap), and abutting cells do not overlap, so a swap next
to a cell or filler of another flavour breaks no rule.

The sign-off configuration ``signoff/bvh_eco.toml`` includes the same locked
limits as ``signoff/bvh.toml`` and adds a ``[frozen]`` table against the
closed database, ``build/final/bvh_emitter.odb``.
It keeps the ports, logic, clock tree, placement, pins, pin order and outline,
and every wire and via on M1 to M9.
The netlist and the base layers change by design.
Its goals allow no cell added, removed or moved and no net rerouted, and
record the cells that changed.
The slack check holds every mode at every corner to no violation.
The command measures no Vt mix, so the Vt targets stand in ``make eco``.

Leakage figures
---------------

Leakage comes from OpenROAD's power analysis in the same session, before and
after, with its default activity, at FF and at SS, where it is largest.
The standard cells are given apart from the SRAMs.
The SRAMs have only a typical view, which gives the same leakage at every
corner, so their share is an estimate.
The script checks the SRAM share against the sum of their own instances.

Comparison with OpenROAD's power recovery
-----------------------------------------

``eco/recover_power.tcl`` runs ``repair_timing -recover_power 100
-setup_margin 5`` on the same database, SPEF and SDC and writes the same
figures to ``build/eco/recover_power/summary.txt``.
It writes no database.

* In this OpenROAD, ``repair_timing`` hands power recovery only the share of
  paths and the footprint flag, so ``-setup_margin`` does not reach it and
  its own margin applies.
  The script counts the endpoints below the 5 ps margins before and after, so
  that both methods are compared against the same margins.
* Resizing on a routed database read from disk stops with a segmentation
  fault in the global router's callback unless incremental global routing is
  open, so the script opens it first.
  It is never closed, since nothing is routed again.
* Power recovery may choose another size or function as well as another
  flavour.
  The script counts flavour swaps, other cells, and cells of another width,
  which would need placement and routing again.

Results
-------

The ECO ran in run 022 on the final database, the last touch-up's, which
the level's sign-off passes in full (setup +5.9 ps at SS with TNS 0, hold
+4.1 ps at FF), from ``make signoff`` with 3 threads beside the level's
sign-off: 13 minutes, GDS included. Its figures are those of
``build/eco/summary.txt``; the ECO's sign-off on ``signoff/bvh_eco.toml``
passes (``SIGNOFF PASS bvh_eco``, runs/022-touchup-chain.rst).

.. list-table::
   :header-rows: 1

   * - Figure (run 022)
     - Before
     - After the swap
   * - Leakage at FF, standard cells
     - 50.15 uW
     - 25.79 uW (-49%)
   * - Leakage at SS, standard cells
     - 852.38 uW
     - 447.16 uW (-48%)
   * - Leakage of the seven SRAMs (typical view)
     - 902.3 uW
     - 902.3 uW
   * - RVT / LVT / SLVT
     - 31.4% / 67.4% / 1.2%
     - 87.0% / 12.3% / 0.7%
   * - Setup WNS and TNS at SS
     - +5.9 ps, 0
     - +5.3 ps, 0
   * - Hold WNS at SS, TT, FF
     - +8.3, +6.2, +4.1 ps
     - +24.2, +14.5, +4.3 ps
   * - Pins over the slew or capacitance limit (any corner)
     - 0
     - 0

55,752 LVT cells went to RVT, 319 SLVT cells to RVT and 124 to LVT, and
8,801 candidates kept their flavour after a take-back.

The ECO ran in run 019, on the RTL before the reset mend, on that run's
final database, the touch-up's on the setup round's, which sign-off passes in full (setup +7.8 ps at SS with
TNS 0, hold +3.8 ps at FF), from ``make signoff`` with 3 threads beside the
level's sign-off: 24 minutes, GDS included. Its figures are those of
``build/eco/summary.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (run 019)
     - Before
     - After the swap
   * - Leakage at FF, standard cells
     - 45.95 uW
     - 24.87 uW (-46%)
   * - Leakage at SS, standard cells
     - 813.72 uW
     - 445.86 uW (-45%)
   * - Leakage of the seven SRAMs (typical view)
     - 902.3 uW
     - 902.3 uW
   * - RVT / LVT / SLVT
     - 32.6% / 66.7% / 0.8%
     - 84.9% / 14.7% / 0.4%
   * - Setup WNS and TNS at SS
     - +7.8 ps, 0
     - +6.2 ps, 0
   * - Hold WNS at SS, TT, FF
     - +20.9, +12.8, +3.8 ps
     - +20.7, +12.7, +3.8 ps
   * - Pins over the slew or capacitance limit (any corner)
     - 0
     - 0

53,443 LVT cells went to RVT, 283 SLVT cells to RVT and 71 to LVT, and
11,271 candidates kept their flavour after a take-back. The ECO's sign-off
on ``signoff/bvh_eco.toml`` is in ``runs/019-touchup.rst``.
OpenROAD's own power recovery (``make eco-recover``) was not run on this
database; the comparison below is run 015's.

The ECO ran in run 015 on that run's final database, the hold repair's on
the threshold-only repair's (setup +0.7 ps at SS with TNS 0, hold +4.1 ps
at FF), with these figures:

.. list-table::
   :header-rows: 1

   * - Figure (run 015)
     - Before
     - After the swap
   * - Leakage at FF, standard cells
     - 45.79 uW
     - 27.61 uW (-40%)
   * - Leakage at SS, standard cells
     - 808.15 uW
     - 474.57 uW (-41%)
   * - Leakage of the seven SRAMs (typical view)
     - 902.3 uW
     - 902.3 uW
   * - RVT / LVT / SLVT
     - 32.9% / 66.2% / 0.9%
     - 83.9% / 15.4% / 0.7%
   * - Setup WNS and TNS at SS
     - +0.7 ps, 0
     - +0.8 ps, 0
   * - Hold WNS at SS, TT, FF
     - +20.0, +12.9, +4.1 ps
     - +20.0, +13.5, +4.1 ps
   * - Pins over the slew limit (any corner)
     - 1,161
     - 1,161

51,937 LVT cells went to RVT, 71 SLVT cells to RVT and 86 to LVT, and 12,105
candidates kept their flavour after a take-back.
The swap took 32 minutes with 3 threads beside the level's sign-off, GDS
included (39 minutes in run 014).
The "before" column is the repairs' database, whose 848 cells made faster
for setup and slew raised the standard cells' leakage from 40.35 to
45.79 uW at FF; after the swap they leak 3.42 uW more at FF than run 011's
ECO did on the unrepaired database (24.19 uW), in exchange for setup and
hold met. The 63 hold buffers of the hold repair changed the leakage before
the swap by less than 0.01 uW at FF and by 0.01 uW at SS.

OpenROAD's own power recovery on the same database and SPEF (``make
eco-recover``, 2 threads, 46 minutes beside the sign-offs of run 015)
resized 9,834 cells: 1,147 LVT and 18 SLVT cells to RVT, 7,940 to another
size or function and 729 to another width, which would need placement and
routing again.
It saved 4.7% of the standard cells' leakage at FF (45.79 to 43.64 uW) and
4.6% at SS (808.15 to 771.24 uW) against the swap's 40% and 41%, took setup
at SS to -8.6 ps on 20 endpoints and hold at FF to -1.6 ps, and left 5,575
pins over the slew limit, so the swap by slack is kept.
On run 011's database, the route stage's, it had saved 6% against the
swap's 40% in the same way.

DRC, LVS and the frozen checks come from the sign-off run on
``signoff/bvh_eco.toml`` (``runs/015-hold-repair.rst``).

Running it
----------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco``
     - footprint check, swap, GDS, the summary before and after, and the Vt
       check
   * - ``make eco-footprints``
     - the footprint check alone, from the kit's LEFs
   * - ``make eco-recover``
     - OpenROAD's power recovery on the same database, figures only
   * - ``make eco-fault``
     - the swap with no take-back, which must end in ``ECO FAIL``
   * - ``make eco-footprints-fault``
     - the footprint check on a copy of the SLVT LEF in which pin A of
       ``INVx1_ASAP7_75t_SL`` is longer, which it must fail
   * - ``make signoff``
     - after the closed design's sign-off, the ECO and ``signoff run
       signoff/bvh_eco.toml`` into ``build/signoff/bvh_eco``

``ECO_DATABASE`` points the ECO at a closed database built elsewhere, with
its SPEF beside it, and make then does not rebuild it.
The sign-off run takes that build folder with ``-D closed=FOLDER``.
``runs/signoff.csv`` holds no row for ``bvh_eco`` yet, so the first sign-off
run of the ECO is made with ``--record``, or its ``record`` check fails.
