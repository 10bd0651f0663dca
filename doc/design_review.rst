Design review
=============

The plan of the node emitter was reviewed before design work by reviewers who
had no part in it.
They had the requirements and the plan alone, worked concrete cases through it
step by step, recomputed its budgets, and reported only faults that they could
show with a failing case.
Their findings are R1 to R13.
A second reading of the plan found six more faults, S1 to S6, each shown by a
case that fails on the plan as written.
The fixes from both readings are now part of the specification.
A later change of the architecture is reviewed the same way and added here.

The bench runs named below are runs of the top-level testbench.
The scripts are project checks that run beside sign-off.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A full 256-primitive treelet runs at 9.49 cycles a node with four
       contexts, against a target of 9
     - serious
     - Four-cycle expansion loop, one quantizer cycle per child present, and
       no idle engine between tasks or treelets
     - ``workload``, ``full_nodes``
   * - R2
     - A treelet of two primitives sent as one leaf record makes pair 0 the
       root task
     - serious
     - A leaf root gives one node with one leaf child, read from odd word 0
       alone
     - ``small``
   * - R3
     - With ``axi_wready`` low for 2,000 cycles, status shows a treelet done
       while its last 40 nodes are still in the FIFO
     - serious
     - Done and ``busy`` follow the write response of the treelet's last node
     - ``stalls``, ``slverr``
   * - R4
     - A core reset after the first beat of a burst leaves the fabric owed a
       beat, and a reset after record 136 makes record 137 a root
     - serious
     - The writer completes its bursts and takes its responses across a core
       reset. Records taken after the reset start a new treelet, which the
       treelet checks judge like any other
     - ``core_reset``, ``reset_edges``
   * - R5
     - The core's copy of the configuration is either wrong after a core reset
       or unknown after power-up
     - serious
     - Registers kept in the ring domain and sampled when the core sees
       ``enable`` rise, which it sees again after its reset
     - ``core_reset``, ``ring_reset``, ``ring_reset_enable``
   * - R6
     - A 201-record treelet without ``bn_last`` followed by one of 401 records
       overwrites the first root with no error
     - serious
     - Record count and pair range checked at ``bn_last``, and a 511th record
       ends the treelet
     - ``bad_treelets``
   * - R7
     - The space under the treelet 1 pair is 68% filled by flops and muxes
       alone
     - serious
     - Hand-off register, quantizer and assembler moved to the north-east
       corner
     - First placement's density and congestion maps, committed layout picture
   * - R8
     - A node base at 56 modulo 64 puts node 0 across three lines, and the
       two-beat writer loses 8 bytes
     - minor
     - Node base 64-byte aligned
     - ``boundary``
   * - R9
     - A flat or tiny parent axis has no scale that the biased exponent byte
       can hold
     - minor
     - Scale never below 2^-126
     - ``extremes``, model self-test
   * - R10
     - A gated register whose gate stays shut through reset keeps its
       power-up value
     - minor
     - Reset forces the clock gates open
     - Four-state reset simulation (``scripts/xcheck_reset``)
   * - R11
     - The outline, sized from wrong macro and cell areas, gives 47.7%
       utilization
     - minor
     - Outline recomputed from the macro areas and the flop count, and set
       from the first synthesis
     - Floorplan check in CI (``scripts/check_floorplan.py``)
   * - R12
     - About 265 ring flops and 16,700 core flops cannot form 16 balanced
       chains that each stay in one domain
     - minor
     - 15 balanced chains on ``clk`` and one on ``cfg_clk``
     - Scan shift simulation (``scripts/scan_shift.py``, ``make scan-shift``)
   * - R13
     - In R0 the pins of both macros of a pair face west, so one of them
       turns its back on the channel
     - minor
     - The west macro of each pair is mirrored (MY)
     - Floorplan check in CI (``scripts/check_floorplan.py``)
   * - S1
     - A quick disable and re-enable with a new base sends the remaining
       nodes of old treelets to the new base
     - serious
     - A rising ``enable`` is acted on only after earlier treelets have
       finished and their responses have returned, with ``bn_ready`` low
       until then
     - ``reenable``
   * - S2
     - The writer survives ``rst_n`` but nothing clears it at power-up, and an
       address offered but not yet accepted is dropped at a core reset
     - serious
     - Writer cleared only while both resets are asserted, as they must be at
       power-up, and offered bursts completed on a core reset alone
     - ``core_reset``, four-state reset simulation
   * - S3
     - The throughput run measures the link rather than the engine
     - minor
     - Workload nodes average under 5 children, and a second figure times full
       nodes of treelets already loaded
     - ``workload``, ``full_nodes``
   * - S4
     - A later treelet is reported done before an earlier one has been written
     - serious
     - A context hands off a node only after the nodes of earlier treelets
       have been handed off
     - ``stalls``
   * - S5
     - A malformed treelet leaves an allocated index without a node, or keeps
       ``busy`` set for ever
     - serious
     - Claim rule for pairs, and a rejected treelet finishes in stream order
     - ``malformed``, ``bad_treelets``
   * - S6
     - With area overflow and underflow undefined, the RTL and the model can
       open different children
     - minor
     - Area format fixed at bias 127 with flush to zero and saturation
     - ``extremes``, model self-test

Notes
-----

R1
   The plan's loop took five cycles, had one hand-off register and spent eight
   quantizer cycles on every node. Contexts waited up to 22 cycles for the
   hand-off register, and each root ran alone on an idle engine, which gave
   12.26 cycles at three contexts and 8.80 at five. A treelet of
   three-primitive leaves gave 10.2, because its 22 small nodes each held the
   quantizer for eight cycles. A finished context now makes its next first
   read in its hand-off cycle, and the next loaded treelet begins once the
   draining one has made its last read.

R2
   Reading pair 0 returns even word 0, which no record writes, and stale or
   unknown data goes out on AXI. Skipping the task instead would write no node
   and shift the root index of every later treelet.

R3
   The last node of a treelet is marked in its FIFO entry. A response other
   than OKAY sets ``error_response``.

R4
   Dropping ``axi_awvalid`` before its handshake also breaks AXI, and
   responses to earlier writes were counted against later ones. The builder
   shares ``rst_n``.

R5
   If ``rst_n`` clears the core's copy, the core comes back disabled while the
   ring still reads enabled. A ring reset alone drops ``enable``, and the core
   then finishes the treelet in hand and holds ``bn_ready`` low.

R6
   The 9-bit record index wrapped. A treelet of ``i`` internal records must
   have exactly ``2i + 1`` records, and a bad treelet sets ``error_treelet``
   and is dropped up to its ``bn_last``.

R7
   About 4,950 um2 was left beside a FIFO row of about 110 um for two
   contexts, a read register, the hand-off register, the quantizer and the
   assembler, whose flops and muxes came to about 3,340 um2. The north-east
   corner gives about 6,000 um2 that the plan had left empty.

R11
   The plan counted 18,950 um2 of macros (they are 15,840) and 8,000 um2 of
   cells, too little for 17,000 flops. The outline is now sized for about
   9,400 um2 of cells at 306 x 153 um.

S2
   The AW rule is the same as in R4. A writer that nothing clears starts in an
   unknown state at power-up, which the four-state simulation shows as unknown
   control outputs.

S3
   A node of eight children needs 14 records on the link against 8 quantizer
   cycles, so a workload of full nodes reads about 14 cycles a node. A
   workload of small nodes needs few pair reads, and an engine of half the
   required speed would still pass on it. Under 5 children a node needs under
   9 records on the link.

S4
   A small treelet's node could pass the hand-off before the last node of a
   larger, earlier treelet. The testbench now checks the written image each
   time the done count rises.

S5
   Two internal children naming one pair allocated two indices for one node.
   A rejected treelet gave no nodes, and no write response ever finished it.
   A pair is now claimed when a task is pushed for it or when it is read, and
   a claimed pair met again is written as a leaf and sets ``error_tree``.

S6
   The format is rounded to nearest even, flushes to zero below ``E = 1`` and
   saturates at 0xFFFFFF.
