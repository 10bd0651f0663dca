Verification
============

The top-level testbench ``bvh_tb`` stands in for the three parties around the
emitter.
It is the hierarchy builder on the binary-node link, the memory fabric on the
AXI4 write port, and the software that configures the block and polls its status
through the ring.
It instantiates ``bvh_emitter`` once, as ``dut``, with the ports of the
interface document, and it knows the design only through those ports and
``bvh_pkg``.
It was written from the specification and the interface document, not from the
RTL.

Each run feeds one generated case from ``tests/cases`` and checks the written
memory image against the expected nodes of that case.
Expected nodes come from the reference model, so the bench needs no arithmetic.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Contents
   * - ``tb/bvh_tb.sv``
     - ``bvh_tb``
     - clocks and resets, case loading, link driver, node assembly and walks,
       status checks, ring access, the runs
   * - ``tb/bvh_tb_axi_slave.sv``
     - ``bvh_tb_axi_slave``
     - ready patterns, stalls, responses, AXI4 handshake and field checks,
       burst collection, checks and clearing in the writer's reset
   * - ``tb/bvh_tb_ring_monitor.sv``
     - ``bvh_tb_ring_monitor``
     - model of the six stages and four writable registers, ``ring_out``
       checked at each ``cfg_clk`` edge

``clk`` runs at ``+period_ns`` (1.176 ns unless given) and ``cfg_clk`` at 10 ns,
starting 3.7 ns in so that the two clocks drift against each other.
Drivers change inputs at falling edges and monitors sample at rising edges, so
the same bench works on zero-delay netlists.
Both resets are held low together at power-up, as the specification requires.
They are released 2 ns apart, and the ring is then configured with six shifted
words and an update.

Node checks
~~~~~~~~~~~

The slave collects each burst and passes it to the node assembler, which
checks:

* ``awid``, ``awsize``, ``awburst``, ``awlock``, ``awcache``, ``awprot`` and
  ``awqos`` against their fixed values, ``awlen`` of 0 or 1 and a line-aligned
  ``awaddr``
* valid held with a stable payload until ready on AW, W and B, ``wlast`` on the
  last beat of each burst only, and no data beat before its address is offered
* strobes set on the 80 bytes of the node and no others, starting at a multiple
  of 16, and zero data in the lanes outside the strobes
* two single-beat bursts, one line apart and back to back, when the second line
  starts on a 4 KB boundary, and a two-beat burst otherwise
* a node address of ``node_base + 80 x n`` modulo 2^48, for an index that
  belongs to a treelet already fully taken, written once per enable session
* stream order, so no node of a treelet is written before all nodes of the
  treelets before it.

Contents are compared by walking.
The root of a treelet is at the first index plus the nodes written before it in
the session, and the case gives its root line.
All bytes except the child base must match.
The j-th internal child is then followed at child base plus j on both sides.
A walk must reach each node of the treelet once and stay inside its index
range.
A node with no internal child must have a child base of 0.
The nodes of a malformed treelet whose result depends on context timing are
walked for structure only.

``axi_bready`` must be high except while both resets are low (and for four
cycles after).
After ``rst_n`` falls, a burst may start only up to the second ``clk`` edge,
where the two-stage synchronizer puts the writer in reset.
A reset of both domains holds the writer in reset from the third ``clk`` edge
after both pins are low to the second edge after either rises.
At every edge of that window ``axi_bready``, ``axi_awvalid`` and ``axi_wvalid``
must be low, and the slave drops every burst in flight, as a fabric reset with
the block would.
``axi_bready`` must also be low at the third edge after the rise, and the two
valids until a record is taken after the reset, since no node can be owed
before then.
``axi_bid`` is driven with a wrong, changing ID to show that it is ignored.

Status checks
~~~~~~~~~~~~~

The bench keeps an account of each treelet, with its first and last record
taken, its rejection, and its nodes written and acknowledged.
A capture may return values up to four ``cfg_clk`` periods old, so each field
read through the ring must lie between what it was then and what it is at the
capture.
We add 8 ``clk`` cycles of margin to the older end.

* ``treelets_done`` counts treelets in stream order. An accepted treelet is done
  at the response of its last node. A rejected one may be done from its
  ``bn_last`` and must be done by its latest finish (see Latency bounds).
* ``nodes_written`` counts nodes whose last response has arrived.
* ``error_treelet`` may be set once a rejecting record is taken, and must be set
  64 cycles later.
* ``error_tree`` may be set once a malformed treelet is fully taken, and must be
  set once that treelet is done.
  The bench finds malformed treelets itself, as those in which a pair reachable
  from the root is named by two reachable records.
* ``error_response`` follows the first response other than OKAY.
* ``busy`` must be set while a treelet started long enough ago is unfinished,
  and clear once everything taken is done.
* Reserved bits 30:19 must read 0.

Each time ``treelets_done`` rises, the newly finished treelets are walked at
once, so a count that runs ahead of memory fails.
Captures that straddle a core reset, a ring reset or a new enable up to the
cycle by which the core must act on it are not judged, and the bench prints how
many it skipped.
The last capture of a run must equal the totals of the bench.

Link checks
~~~~~~~~~~~

``bn_ready`` is checked in each cycle, and must be:

* low from the third edge after ``rst_n`` falls to the second edge after it rises,
  with no record taken from that third edge
* low before the first enable, and at treelet boundaries from 10 cycles after a
  disable or after ``cfg_rst_n`` falls
* low after a re-enable until all earlier treelets are done
* high inside a treelet, including after a disable and during a ring reset
* high at a treelet boundary after an enable, within the bound below
* high at a treelet boundary from 2 cycles after the buffer that the next
  treelet takes is known to be free, that is after the first offer of the last
  node of the treelet that last used it, or after the latest finish of a
  rejected one.

The link offers garbage on ``bn_data`` and ``bn_last`` while ``bn_valid`` is low.
The builder shares ``rst_n``, so on a core reset it drops the torn treelet and
offers the next one from its first record.
In ``reset_edges`` it first goes on offering the torn treelet for three to six
edges after the fall, and records taken at the first two edges count as part of
the torn treelet.

Latency bounds
~~~~~~~~~~~~~~

The specification bounds three latencies, and the bench dates each event by the
``clk`` cycle whose closing edge can first take it.
That is the cycle of a handshake, the cycle that holds the ``cfg_clk`` edge of a
ring update, and after a core reset the cycle that ends at the third edge after
``rst_n`` rises.
A ring update whose ``cfg_clk`` edge meets a ``clk`` edge counts in the next
cycle, because the synchronizer's first stage can take it only at the next edge.

.. list-table::
   :header-rows: 1

   * - Bound
     - From
     - To
     - Seen at the ports
   * - 5 cycles
     - the latest of the update that sets ``enable``, the core leaving reset and
       the finish of every treelet taken since the last core reset
     - the core acts on the enable
     - exactly, as the first ``bn_ready`` at a treelet boundary
   * - 2 cycles
     - the release of a buffer
     - ``bn_ready`` at the boundary that waits for it
     - from a later event, the first offer of the treelet's last node
   * - 34 cycles
     - the latest of a rejected treelet's last record, the finish of the
       treelet before it and, after a core reset, the writer's point
     - the rejected treelet finishes
     - through the status, the buffer it frees and an enable that waits for it

From a ring update the 5 cycles hold the two synchronizer edges, the act, the
``bn_ready`` register and one edge that a change inside the first stage's setup
time may lose.
A zero-delay run never loses that edge.
In the 12 runs at seeds 1 to 9 the RTL acts 4 cycles after an update, 5 after
the write response of the last earlier treelet (``reenable``) and 2 after the
core leaves reset.
An enable is not timed when it is cleared, or its ring is reset, before its
deadline.
The core must also be disabled, which never binds, since the ring cannot set
``enable`` again within a ``cfg_clk`` period of clearing it.

The writer's point is the cycle in which the writer has sent the address and
data of every burst offered up to the second edge after ``rst_n`` falls and
awaits no more than 14 of their responses.
A rejected treelet's latest finish then feeds the next one's, an enable that
waits for it, and the status, which must show it 8 cycles later as for an
accepted treelet.

The release and a rejected treelet's finish are not seen at the ports, so
these two bounds are checked from later events.
With the RTL's release and finish probed in the 12 runs at seeds 1 to 9, every
release came 12 cycles or more before the first offer of its treelet's last
node, and every rejected treelet whose last record was the latest event
finished exactly 34 cycles after it.
The core raises ``bn_ready`` 3 cycles after such a finish, against the 5 that
an enable allows, so the enable at the end of ``bad_treelets`` sees the
rejected-treelet bound to within 2 cycles.

Runs
----

Each run is one plusargs entry of the bench, named by ``+test``.
``+seed`` changes the random ready patterns and the chosen base and first index.
``+case`` picks another case folder and ``+cases`` another case root, for local
work only.
A run may name several tests separated by commas, which then run one after
another on the case of the first.
Sign-off allows twelve runs, so ``reset_edges`` follows ``core_reset`` and
``ring_reset_enable`` follows ``ring_reset`` in one run each
(``+test=core_reset,reset_edges`` and ``+test=ring_reset,ring_reset_enable``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 14

   * - Test
     - Case
     - What it covers
     - Findings
   * - ``workload``
     - ``workload``
     - Back-to-back treelets, ``bn_valid`` always high, write channel always
       ready, no ring traffic after the configuration. Prints ``FIGURE
       contexts`` and ``FIGURE node_cycles`` and fails above
       max(8, 36 / ``CONTEXTS``). Gives the activity for power.
     - R1, S3
   * - ``full_nodes``
     - ``full_nodes``
     - Treelets of full nodes, each timed from its second node to its last,
       because the root's children start only once the root has passed the
       quantizer (``FIGURE full_node_cycles``, against the same limit). The
       spans and the nodes less two of all treelets are summed before the
       division, so the figure is a sustained rate. Records taken one
       a cycle, with ``bn_ready`` high through treelets and across boundaries
       while a buffer is free. In the last treelet, 15 nodes end with choices
       between slots 1, 5 and 6 that the area order decides, so every context
       meets them.
     - R1, S3
   * - ``small``
     - ``small``
     - Treelets of one, two and three primitives among normal ones, random
       ready and link gaps, status polled.
     - R2
   * - ``bad_treelets``
     - ``bad_treelets``
     - Dropped ``bn_last``, 511th record without ``bn_last``, count mismatch,
       pair out of range. Sticky ``error_treelet``, rejected treelets counted in
       stream order, following treelets written from the right index. The case
       ends with a full treelet and eight groups of a 128-primitive treelet, a
       short rejected one and a short good one. Writes are held while the first
       two large treelets arrive and then run at 5% ready, so each short pair is
       loaded while the large treelet before it drains, and the good one waits
       behind the rejected one. At the end a one-record rejected treelet is
       sent alone, and the block is disabled and enabled two ring edges after
       its last record, so the enable waits for it to finish.
     - R6, S5
   * - ``malformed``
     - ``malformed``
     - Pairs named twice, a pair naming the root, a leaf root with unread
       records. ``error_tree``, completion of all treelets, and a timing-
       dependent last treelet whose end is taken from the status.
     - S5
   * - ``extremes``
     - ``extremes``
     - Flat, tiny, huge, negative and tied boxes, areas at the flush and
       saturation ends, and parents only a few units in the last place wide,
       whose exact extent keeps only the low bits of the coordinates. The
       base is chosen so that addresses wrap past 2^48 half way through.
     - R9, S6
   * - ``boundary``
     - ``boundary``
     - The base puts the second line of node 5 on a 4 KB boundary, so its two
       single-beat bursts are checked. The run fails if no node was split.
     - R8
   * - ``stalls``
     - ``workload``
     - 45 status reads (about 2,700 cycles) with ``axi_wready`` held low, 45
       with responses held back, then 30 with both. Done counts,
       ``busy`` and ``nodes_written`` judged at each read, and finished
       treelets walked each time the count rises.
     - R3, S4
   * - ``slverr``
     - ``small``
     - One SLVERR and one DECERR response. ``error_response`` set and sticky,
       all nodes still counted written, and a new enable afterwards reads all
       counts and errors as 0.
     - R3
   * - ``core_reset``
     - ``workload``
     - ``rst_n`` alone in mid-treelet, with the first half of a split node
       offered and held. It is accepted on the edge where the reset takes
       effect, and its second half must not follow. Then again after the
       first beat of a two-beat burst with ``axi_wready`` held low, and with
       responses held until after the reset. The writer must finish the bursts
       it has offered and take their responses, which must not count
       afterwards. ``bn_ready`` low in reset, the first record offered when it
       rises is taken, the core enables itself with no ring update, and indices
       restart at the first index.
     - R4, R5, S2
   * - ``reset_edges``
     - ``workload``
     - Six resets of both domains while an address and a data beat are
       offered and held. The pins fall and rise together or a few cycles apart,
       in either order. ``axi_bready``, ``axi_awvalid`` and ``axi_wvalid`` low
       at every edge of the writer's reset, and the ring written again from
       the third ``cfg_clk`` edge after it. Then 24 core resets alone in
       mid-treelet, at eight phases of the ``clk`` period, with a record offered
       every cycle and ``bn_valid`` held for three to six edges after the
       fall. Records may be taken at the first two edges, none from the third,
       and the next treelet, offered before the reset ends, is taken and
       written.
     - R4
   * - ``ring_reset``
     - ``workload``
     - ``cfg_rst_n`` alone in mid-treelet. The core finishes the treelet in
       hand and those received, then holds ``bn_ready`` low. ``ring_out`` is 0
       in reset, strobes then are ignored, shifts at the first two edges after
       the reset are ignored and one at the third is taken, and the registers
       read 0. Shift wins over update and capture, and capture over update. A
       new enable with a new base then finishes the case.
     - R5
   * - ``ring_reset_enable``
     - ``workload``
     - A treelet T1 is written with the response of its last node held. One
       update disables the block and a second enables it at a new base and
       first index, so the next treelet T2 waits on the link. ``cfg_rst_n``
       then falls, and the ring clears its registers at the third ``cfg_clk``
       edge. T1's response is taken at every ``clk`` edge from 10 before that
       clear to 4 after it, in two sweeps of 14 trials. T2 must be written at
       the new base from the new index, or wait for the enable that the ring
       writes at the third edge after the reset. A node near address 0 fails
       the run, and so does a treelet boundary with ``bn_ready`` high 10
       cycles after ``cfg_rst_n`` falls.
     - R5
   * - ``reenable``
     - ``workload``
     - Disable and re-enable two ``cfg_clk`` edges apart, with a new base and
       first index, while a treelet is still arriving and the write channel
       runs at half rate. No old node at the new base, ``bn_ready`` low until
       the old treelets are done. A base write while enabled is ignored.
     - S1, R5

All runs also check the writer at power-up (no AXI valid in reset), the
power-up status and registers, the ring readback after each access, idle write
channels once everything is done, and the final counts.

The 12 runs take about 5 s together on the RTL.
The longest is ``ring_reset,ring_reset_enable`` at about 66,000 ``clk`` cycles,
so ``ring_reset_enable`` raises the watchdog by 4,000 cycles for each trial.

Results
-------

All 12 runs pass on the present RTL with three contexts, at seeds 1 to 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``node_cycles`` (``workload``)
     - 12
     - 6.917
   * - ``full_node_cycles`` (``full_nodes``)
     - 12
     - 9.595
   * - cycles from an enable's conditions to ``bn_ready`` (``reenable``)
     - 5
     - 5
   * - cycles from a rejected treelet's last record to ``bn_ready`` after the
       enable that waits for it (``bad_treelets``)
     - 39
     - 37

The bench found two faults in the first RTL, and both are fixed:

* The assembler formed node addresses from the live ring register, so after a
  quick re-enable or a ring reset the nodes of old treelets went to the new
  base or to base 0 (``reenable``, ``ring_reset``).
* The status copy in the ring was refreshed by one request and acknowledge
  pair and could be 50 to 60 ns old at a capture, against the 40 ns allowed
  (``nodes_written`` low in each polling run).

Mutants
~~~~~~~

Four mutants once survived the bench. Three of them now fail a run, and we
checked each by hand on a mutated copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What shows it
     - Run
   * - second load token of the collapse engine, reject bit inverted
     - A good treelet loaded behind a waiting rejected one is dropped, so its
       nodes are never written and the done count runs ahead.
     - ``bad_treelets``
   * - area order of the third context, slot 1 or slot 6 always preferred
       over slot 5
     - Two slots win at once and the wrong pair is read, so the treelet never
       finishes and the watchdog ends the run.
     - ``full_nodes``
   * - carry generated in bits 5 and 6 stuck at 0 in the prefix adder of
       the quantizer's scale difference
     - A parent a few units in the last place wide gets a wrong scale (z
       scale 122 where 101 is expected).
     - ``extremes``
   * - third status snapshot clocked in every cycle
     - None, see below.
     -

The inverted token bit also feeds back while the token waits, so it flips in
every cycle of the wait and only a wait of even length shows it. This is why
``bad_treelets`` repeats the queue eight times with different waits. The run
fails on that mutant at seeds 1 to 9.

The third snapshot channel then holds the counters of the previous ``clk``
cycle instead of those at its request. A capture still returns values no more
than four ``cfg_clk`` periods old, which is all the interface promises, so no
run can fail on it. The one visible difference is that captures on consecutive
``cfg_clk`` edges can show ``nodes_written`` or ``treelets_done`` step back by
one channel's age. The interface does not say that a later capture never reads
lower, so we do not test for it.

The lost carry of the scale difference moves the parent extent by 128 units
of its lowest bits. In a wide parent that changes the scale only when the
extent lies just above a step of the scale, which no random box of the cases
hit. When the two ends of the parent are a few units in the last place apart,
the lost carry runs up through every higher bit, so ``extremes`` now holds two
treelets of such parents: one within an exponent, across an exponent step
and on the negative side, and one near 2^24 and 2^-126.

With these runs the mutant check catches all 30 mutants drawn over all modules
and 19 of the 20 drawn in control logic, the same draw as in run 008 (check
run on commit 966af42 with the new cases, 828 s at two jobs).
With the reset runs added, on the RTL of commit 5b198a2, the count is the same
(about 280 s at four jobs), the third snapshot channel again the one survivor, and
coverage reaches 99.8% of lines and 99.3% of branches.

Readings of the specification
-----------------------------

Where the documents leave a choice, the bench takes the reading below.

* Data of a burst follows its address, so a W beat before its AW is offered
  fails. AW and W offered in the same cycle pass.
* A treelet is rejected at its 511th record only when that record lacks
  ``bn_last``, so a 511-record treelet ending in ``bn_last`` is legal.
* After a ring reset, ``status`` and ``nodes_written`` again follow the counters
  of the core, which a ring reset does not clear. Only the writable registers
  must read 0.
* The second half of a split node need not be written when a core reset comes
  between the two bursts. Its first half then stands alone in the old session.
* The core's act on an enable is seen as ``bn_ready`` rising at a treelet
  boundary. The base, index and counts that it samples and clears are judged
  through the nodes and the status.
* ``error_treelet`` must be set 64 cycles after the rejecting record. The
  specification gives no figure.
* Node indices are not wrapped past 2^24 in any run. First indices lie between
  0x100000 and 0xD00000.

Scan shift
----------

``scripts/scan_shift.py`` shifts every chain of a gate-level netlist in
Icarus, with the kit's cell models.
It traces each chain from ``scan_in`` to ``scan_out`` through the netlist,
which gives the flop order and the inversion (one for each scan flop, whose
only output is QN, and one for each inverter on the way), and checks the
order against the chain list that the stitcher wrote.
One simulation then holds ``test_mode`` and ``scan_en`` at 1 and the resets
inactive, runs both clocks at 10 ns and shifts 3,414 pseudo-random bits into
all 16 chains at once.
A chain passes when its output equals its input delayed by exactly the
chain's length and inverted as traced, with no unknown value once the chain
is full.

``make scan-shift`` runs it on the final netlist in ``make signoff``.
``make scan-shift-fault`` ties the scan input of the middle flop of chain 5 to
0 in a copy of the placed netlist and requires the check to fail on chain 5
alone; it did so on the placement of run 007 (``FAIL chain 5 length 1643
inverted: the trace after flop 820 ... reaches 0 scan inputs``).
On the final netlists of runs 011 and 019 all 16 chains passed (``SCAN
PASS 16 chains, 3414 cycles``; run 019: 102,749 cells, 24,965 scan flops).
A run takes about 9 minutes at 25,000 flops.

Four-state reset simulation
---------------------------

``scripts/xcheck_reset.sh`` (``make xcheck``) runs the RTL in Icarus under
``tb/bvh_xcheck_tb.sv``.
Both resets are held low together for eight ``cfg_clk`` periods and released,
and the link, the ring and the write channel then stay idle.
The check fails when:

* a control output (``bn_ready``, ``axi_awvalid``, ``axi_wvalid``,
  ``axi_bready``, ``ring_out`` or ``scan_out``) is unknown in any of the 2,000
  ``clk`` cycles after the release
* an assertion of the RTL fires
* a clock gate is closed at a rising edge of its clock while both resets are
  held.

The clock gates use the kit's ICG model, whose function reads its inputs
through nets that only its timing checks drive.
The script's run-time copy reads the inputs directly.
Before that fix every gated clock was unknown, so no gated register was ever
clocked.
Their unknown values reached the assertions of the collapse engine, the task
queue, the assembler and the output FIFO, which fired in every cycle after
reset (10,152 errors, among them ``write to a full output FIFO`` and ``marker
beat not alone``), while the check passed because it did not read them.
Neither the RTL nor the stimulus was at fault.

Two fault runs must fail:

* ``make xcheck-fault`` leaves ``receiving`` in the ingest without a reset, and
  ``bn_ready`` is unknown in all 1,999 cycles.
* ``make xcheck-gate-fault`` drops the reset term from the enable of the
  quantizer's pipeline gate, and the check names that gate.

The gate fault passed before the gate check was added.
The unknown enable still gives the gated clock a rising edge (0 to X), on which
the registers behind it take their reset, so unknown values alone do not show
a gate that reset leaves closed.
A run takes about 90 s.

Not covered
-----------

* Scan: ``scan_en`` and ``test_mode`` stay 0, and the scan chains are tested by
  the scan shift simulation.
* Unknown values: Verilator is two-state, and the four-state reset simulation
  covers control outputs after reset.
* A gap in ``bn_valid`` inside a treelet is offered at random in most runs, but
  no run holds the link idle for long in mid-treelet.
* No run sends a rejected treelet after a core reset, so the writer's point
  never decides a rejected treelet's latest finish. It was tried once outside
  the runs, with 15 bursts owed at the reset, and the RTL took the treelet's
  entry in the cycle after the point.

Running
-------

``signoff run signoff/bvh.toml --only bench`` runs all plusargs entries.
For a local build we use a copy of the ``fakeram7_256x256`` model of the kit
with its write corrected, because that model ORs each write into the old word.
A behavioural model of the clock-gating cell of the kit is needed too:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module bvh_tb -Irtl \
       rtl/bvh_pkg.sv rtl/*.sv models/*.v fakeram7_256x256.v icg.sv tb/*.sv
   obj_dir/Vbvh_tb +test=stalls +seed=2 +period_ns=1.176

A run passes when its last line is ``BENCH PASS``.
A failure prints ``BENCH FAIL`` with the ``clk`` cycle and what was expected.
The bench stops after 20 failures, and its watchdog ends a run at 60,000 ``clk``
cycles (``+cycle_limit`` changes it).
