Specification of the BVH node emitter
=====================================

The node emitter (top module ``bvh_emitter``, level ``bvh``) turns refit binary
radix trees from the hierarchy builder into 8-wide BVH nodes.
The builder sends one treelet of up to 256 primitives at a time over the
binary-node link.
The emitter collapses each treelet into wide nodes of 80 bytes and writes them to
memory over a 512-bit AXI4 write port.
The GPU holds eight copies, one per shader engine.
The block is one flat hard macro in ASAP7, closed at 850 MHz (1.176 ns) at the
SS corner (0.63 V, 100 C) with hold also closed at FF.

This document is the reference for the RTL, the reference model
(``model/bvh_model.py``) and the testbench.
Ports, ring registers and the reset behaviour seen from outside are tabled in
``doc/interface.rst``.

Data flow
---------

Records flow west to east through five units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
     - Rate
   * - Ingest
     - ``bvh_ingest``, ``bvh_surface_area``
     - link handshake, write pointer, treelet checks, surface area pipeline
     - one record a cycle
   * - Node buffer
     - ``bvh_node_buffer``
     - four 256x256 macros, even and odd banks of two treelets
     - one write and one 512-bit pair read a cycle
   * - Collapse engine
     - ``bvh_collapse``, ``bvh_context``, ``bvh_task_queue``
     - ``CONTEXTS`` contexts of eight candidate slots, task queue, read-port arbiter
     - one pair read a cycle
   * - Quantizer
     - ``bvh_quantizer``
     - hand-off register, per-axis scale, bound encoders
     - one child a cycle
   * - Assembler
     - ``bvh_assembler``, ``bvh_output_fifo``, ``bvh_axi_writer``
     - node packing, node allocation, three 64x256 macros, AXI4 write master
     - one node in at most 8 cycles

The configuration ring (``bvh_config_ring``) runs on its own clock ``cfg_clk``.
Core-side enable, configuration sampling and status live in ``bvh_core_control``.
SRAMs, clock gates and synchronizers sit behind the wrappers ``bvh_sram_256x256``,
``bvh_sram_64x256``, ``bvh_clock_gate`` and ``bvh_sync``.

Number formats
--------------

FP32 inputs
~~~~~~~~~~~

Box coordinates are IEEE 754 single-precision bit patterns.
The emitter reads a coordinate as a real value as follows, so that the model
and the RTL agree on every bit pattern:

* a biased exponent of 0 reads as zero, whatever the sign and fraction (no
  subnormals);
* every other biased exponent, 255 included, reads as
  (-1)^sign x 2^(exponent - 127) x 1.fraction (no infinity or NaN).

Coordinates are compared and subtracted as these real values.
Where two coordinates of equal value compete in a minimum or maximum, the one
that comes first in the rule wins and its bit pattern is kept.

Area format
~~~~~~~~~~~

Surface area and its partial products are held in a 24-bit unsigned float:
an 8-bit biased exponent ``E`` (bits 23:16) and a 16-bit fraction ``M`` (bits
15:0).

* ``E = 0`` is zero (the only encoding of zero is 0x000000).
* ``E = 1`` to 255 is 2^(E - 127) x (1 + M / 2^16).

Because the encoding is monotonic, two areas compare as 24-bit unsigned
integers.
A result is rounded to nearest, ties to even, to 17 significant bits.
After rounding, a result with ``E`` below 1 is flushed to zero and a result with
``E`` above 255 saturates to 0xFFFFFF.

Surface area
------------

The ingest computes each record's surface area from its box.

1. For each axis the extent is ``max - min``, taken exactly on the real values
   above.
   An extent that is zero or negative is zero.
2. The extent is rounded to nearest, ties to even, to 13 significant bits (a
   12-bit mantissa behind the leading one).
   Its exponent is not bounded at this step (it lies between -149 and 130).
3. The products ``xy``, ``yz`` and ``zx`` are formed exactly from the rounded
   extents, then each is rounded into the area format (with flush and
   saturation).
4. The area is ``(xy + yz) + zx``.
   Each sum is taken exactly from its two area-format operands and rounded into
   the area format.

A record with a zero extent on any two axes has area zero.
The area is written into bits 255:232 of the record as it is stored in the
node buffer; the link carries zero there and the emitter ignores those bits.

Treelets and the node buffer
----------------------------

A record is one binary node:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 191:0
     - box: min x, min y, min z, max x, max y, max z, FP32, from bit 0 up
   * - 199:192
     - child-pair index, 0 for a leaf
   * - 223:200
     - first primitive of the node's range
   * - 231:224
     - primitive count (1 to 3 for a leaf)
   * - 255:232
     - zero on the link, surface area in the node buffer

Records of a treelet arrive root first, then sibling pairs.
Record n of a treelet (counting from 0) is stored at node index n + 1.
The root is at index 1, and pair p (p from 1) holds indices 2p (the even
child) and 2p + 1 (the odd child).
Index bit 0 selects the bank and bits 8:1 the word, so a pair read returns word
p of the even bank and word p of the odd bank together.
``bn_last`` marks the last record of a treelet.

Each of the two treelet buffers owns an even and an odd 256x256 macro.
Treelets alternate between the buffers in stream order, and one treelet fills
while the other drains.
A treelet is handed to the collapse engine only after its last record has been
written to the macro.
A buffer is released once its treelet can make no more reads, that is when
every task has done its reads and every node with internal children has passed
the quantizer.
A rejected treelet passes the quantizer and the assembler as an entry without a
node, and its buffer is released when the quantizer takes that entry.
``bn_ready`` is low while the buffer that the next treelet needs is still taken,
and while the core is disabled or in reset.
Within a treelet it stays high up to its ``bn_last``, also while its records are
dropped or the core is disabled.

Treelet checks
~~~~~~~~~~~~~~

Let ``i`` be the number of records of a treelet whose child-pair index is not
zero.
A treelet is accepted when all of these hold at its ``bn_last`` record:

* it has exactly ``2i + 1`` records;
* no child-pair index exceeds ``i``.

A treelet whose 511th record does not carry ``bn_last`` is rejected at once.
Its later records are accepted from the link and dropped up to and including the
next ``bn_last``.
A rejected treelet sets the sticky error ``error_treelet`` and writes no node.
It still counts as a finished treelet, in stream order (see Ordering and
completion).

These checks bound every read to words that the treelet itself wrote.
They do not make a tree: two records may still name the same pair, or a pair may
name an ancestor.
Such treelets are handled by the claim rule below.

Collapse
--------

A task is one internal binary node that becomes one wide node.
It is held as its child-pair index.
The first task of a treelet is the root record's child-pair index.

A context runs a task as follows.

1. The task's pair ``p`` is read.
   The even child goes to slot 0 and the odd child to slot 1.
   The parent box is the union of the two children's boxes, taken per axis as
   the minimum of the minima and the maximum of the maxima (the even child wins
   a tie).
2. While fewer than eight slots are filled, the internal candidate with the
   largest area is opened (a tie goes to the lower slot).
   Its pair is read, the even child replaces it in its slot, and the odd child
   goes to the lowest free slot.
3. The task ends with eight children, or when no internal candidate is left.

Slots fill from 0 upwards and a slot is never emptied, so the lowest free slot
is the current child count.

A treelet whose root is a leaf (a single record) gives one node whose only child
is the root record, read from word 0 of the odd bank.
Its parent box is the root's own box.
Pair 0 is never read.

Claim rule
~~~~~~~~~~

Each treelet has a 256-bit claim map, cleared when the treelet starts.
The root's pair is claimed when the treelet starts.
A pair is claimed when a context opens it in step 2, and when a task is pushed
for it (see Allocation).

* If the candidate chosen in step 2 names a pair that is already claimed, its
  read data is discarded (the macros may still be read).
  The candidate stays in its slot as a leaf (it is no longer internal), the
  sticky error ``error_tree`` is set, and step 2 continues.
* If an internal child of a finished node names a pair that is already claimed,
  it is written as a leaf, no task is pushed for it, and ``error_tree`` is set.

So every pair is read at most once, every allocated node index receives a node,
and a malformed treelet always finishes.
For a well-formed tree nothing is ever found claimed and the result does not
depend on timing.
For a malformed tree the nodes written may depend on context timing; only the
error bit, the treelet's completion and the correctness of the following
treelets are specified.

Task queue depth
~~~~~~~~~~~~~~~~

A task is pushed only for an unclaimed pair and claims it, and a treelet has at
most 255 pairs, so a treelet never has more than 255 pushed tasks.
The next treelet starts only after the draining treelet has issued its last
read, by which time its queue is empty.
The queue therefore holds 256 entries of 8 bits (the 256th entry is the next
treelet's root task).

Node format
-----------

Quantization
~~~~~~~~~~~~

For each axis of the parent box, the scale is 2^s for the smallest integer
``s >= -126`` with ``255 x 2^s >= pmax - pmin``, the extent being exact.
A zero or negative extent gives ``s = -126``.
The scale is stored as its FP32 biased exponent ``s + 127`` (1 to 250).

Each child's bounds are, per axis, with exact arithmetic:

* low = floor((cmin - pmin) / 2^s), clamped to 0 to 255;
* high = ceil((cmax - pmin) / 2^s), clamped to 0 to 255.

For a child that lies inside its parent these bounds contain the child's box.

Layout
~~~~~~

A node is 80 bytes, little-endian; byte k of a node is bits 8k+7:8k of the
FIFO entry.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 11
     - origin: the parent minimum x, y, z, FP32 bit patterns
   * - 12 to 14
     - scale exponent of x, y, z
   * - 15
     - internal-child mask, bit k for slot k
   * - 16 to 18
     - child base: node index of the first internal child, 0 if none
   * - 19 to 21
     - primitive base: the lowest first primitive among leaf children, 0 if none
   * - 22 to 31
     - eight 10-bit leaf fields, slot 0 in the low bits (bits 9:8 count, bits
       7:0 offset)
   * - 32 to 79
     - low x of slots 0 to 7, low y, low z, then high x, high y, high z, one
       byte per slot

A slot holds an internal child, a leaf child or nothing.

* Internal child: mask bit set, leaf field zero.
* Leaf child: mask bit clear, leaf field count = bits 1:0 of the record's
  primitive count, offset = bits 7:0 of (first primitive - primitive base).
* Empty slot (at or above the child count): mask bit clear, leaf field zero,
  all six bound bytes zero.

A record that is demoted to a leaf by the claim rule is encoded as a leaf from
its own count and first primitive fields.

Allocation and addresses
------------------------

Node indices are 24 bits.
The root node of a treelet takes the next free index.
As a finished node passes the quantizer, its internal children are pushed to
the task queue in slot order, and each push takes the next free index.
A node's internal children therefore have consecutive indices starting at its
child base, in slot order.
Tasks leave the queue in push order, so a task's node index follows from its
position.

The first index is sampled from the ring's first-index register when the core
is enabled (see Configuration); every node of every accepted treelet then takes
one index in turn.
A rejected treelet takes no index.
The order in which the indices of one treelet are handed out depends on context
timing, so a checker finds a treelet's nodes by walking from its root, whose
index is the first index plus the number of nodes written before the treelet
since the enable.

The byte address of node n is ``node_base + 80 x n``, modulo 2^48, where
``node_base`` is 64-byte aligned (the ring's bits 5:0 of the base are ignored and
read back as zero).

AXI4 writes
~~~~~~~~~~~

A node at byte address ``A`` starts ``A mod 64`` bytes into a 64-byte line, a
multiple of 16, and always ends in the next line.
The writer sends it as one INCR burst of two 64-byte beats (``awlen = 1``,
``awsize = 6``) at the line address ``A - (A mod 64)``, with byte strobes set on
exactly the node's 80 bytes.
Byte j of the node goes to byte lane ``(A mod 64) + j`` of the first beat for
``j < 64 - (A mod 64)``, and to the following lanes of the second beat otherwise.
When the second line starts on a 4 KB boundary the node is sent as two
single-beat bursts (``awlen = 0``), one to each line, the first line first.

Other AW fields are fixed: ``awid = 0``, ``awburst = INCR``, ``awlock = 0``,
``awcache = 0011`` (normal, bufferable), ``awprot = 000``, ``awqos = 0``.
Data beats of a burst follow its address, and bursts are sent in order.
Write data lanes outside the strobes are zero.
All writes use one ID, so responses return in order.
A response other than OKAY sets the sticky error ``error_response``; the node
still counts as written.

Ordering and completion
-----------------------

* Treelets finish in stream order.
  Every write of a treelet is issued before any write of a later treelet, because
  a context hands off a node only when every node of earlier treelets has been
  handed off.
* A treelet is finished when the write response of its last node has arrived,
  and a rejected treelet when every earlier treelet has finished and its last
  record has been dropped, and after a core reset once the writer has sent the
  address and data of every burst owed from before it and awaits no more than
  14 of their responses.
  A rejected treelet finishes within 34 ``clk`` cycles of the latest of its last
  record, the finish of the treelet before it and, after a core reset, the
  point at which the writer meets that condition.
  The status count ``treelets_done`` counts finished treelets, so when software
  reads a count of n, every node of the first n treelets since the enable is in
  memory.
* ``busy`` is set from the first record of a treelet until every treelet
  started has finished.
* ``nodes_written`` counts nodes whose last write response has arrived.

Configuration
-------------

The configuration registers live in the ring domain (see ``doc/interface.rst``).
The core acts on its own view of ``enable``, which is the ring's ``enable`` bit
synchronized to ``clk`` and held at 0 while the ``clk`` copy of the ring reset
is asserted (see Clocks, resets and modes).

* The core is enabled when it sees ``enable`` at 1 while it is disabled and
  idle (not busy).
  It then samples ``node_base`` and ``first_index``, clears ``treelets_done``,
  ``nodes_written`` and the sticky errors, and raises ``bn_ready``.
  The ring accepts a write to the base and index registers only while
  ``enable`` is 0, and a ring reset clears them long after it has held the
  core's view of ``enable`` at 0.
  The core samples them at the ``clk`` edge after it acts on a view of 1, so
  they are stable whenever it samples them.
* When the core sees ``enable`` at 0, it finishes the treelet it is receiving
  (up to its ``bn_last``) and every treelet already received, and holds
  ``bn_ready`` low after that treelet's last record.
* A rising ``enable`` is acted on only once every earlier treelet has finished
  and its write responses have returned.
  Until then ``bn_ready`` stays low, so a quick disable and re-enable never sends
  an old treelet's nodes to the new base.

The core acts on an enable within 5 ``clk`` cycles of the cycle in which its
conditions hold (the ring's ``enable`` at 1 and the core out of reset, disabled
and idle), and ``bn_ready`` rises within 2 cycles of the release of the buffer
that it waits for.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns in ``func``, 10 ns in ``shift``
     - all core logic and the seven macros
   * - ``cfg_clk``
     - 10 ns
     - configuration ring, asynchronous to ``clk``

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each is synchronized by a two-stage ``bvh_sync`` in its own domain and then used
as a synchronous reset, because the kit's scan flops have no asynchronous
reset.
Reset forces every clock gate open, so that gated registers see it.

* A core reset alone clears the ingest, the treelets, the contexts, the task
  queue, the FIFO and the core's status, and holds ``bn_ready`` low.
  The AXI writer is not cleared by it: the writer starts no new burst, but
  completes every burst whose address it has offered or whose data it has
  started, keeps ``axi_bready`` high and takes every outstanding response.
  Responses to bursts from before the reset are not counted afterwards and do
  not set ``error_response``.
  The core then enables itself from the ring's registers as soon as it leaves
  reset, while responses to earlier bursts may still be owed.
  The builder shares ``rst_n``.
  The records of a treelet taken before the reset are discarded, and records
  taken after it start a new treelet, which the treelet checks judge like any
  other.
* A ring reset alone clears the ring and its registers.
  ``enable``, ``node_base`` and ``first_index`` clear together at the third
  ``cfg_clk`` edge after ``cfg_rst_n`` falls.
  A second synchronizer of ``cfg_rst_n``, in ``clk``, holds the core's view of
  ``enable`` at 0 from the second ``clk`` edge after the pin falls, so the core
  acts as for a disable long before the registers clear.
* The AXI writer is cleared only while both resets are asserted together.
  Both must be asserted together at power-up.

In mode ``func``, ``scan_en`` and ``test_mode`` are 0.
In mode ``shift`` both are 1 and both clocks run at 10 ns.
There are 16 scan chains: 15 balanced chains on ``clk`` and one on ``cfg_clk``,
none of them ending on a synchronizer's first stage.
Clock gates are ICGs whose test enable is ``test_mode``.

Performance
-----------

A full node reads 1 + 6 pairs.
With a four-cycle expansion loop (select, address, read, write-back) one context
needs 28 cycles for it, the hand-off cycle serving as the select cycle of the
next task's first read, so four contexts offer a node every 7 cycles at the
read port.
The quantizer takes one cycle per child present, eight for a full node.
The node interval target is ``max(8, 36 / CONTEXTS)`` cycles: 9 at four contexts,
8 at five and 12 at three.

A node of c children needs 2(c - 1) records on the link, so the link, at one
record a cycle, is slower than the target for an average above 5.5 children at
four contexts.
The sustained workload therefore uses treelets whose nodes average under 5
children, and measures ``node_cycles`` from the first to the last node at the
AXI port over the whole back-to-back run, divided by the nodes less one.
A second measurement times full nodes of treelets already loaded, from each
treelet's second node to its last, divided by the nodes less two, because the
root's children start only after the root node has passed the quantizer.

Test plan
---------

* Sustained workload: back-to-back treelets, always-ready write channel; prints
  ``FIGURE contexts`` and ``FIGURE node_cycles``; gives the activity for power.
* Full nodes from a loaded treelet, against the same interval target.
* Records accepted at one a cycle while a buffer is free.
* Long W and B stalls, with status read through the ring (R3).
* Treelets of one, two and three primitives (R2).
* A dropped ``bn_last``, a 511th record without ``bn_last``, a count mismatch
  and an out-of-range pair index (R6).
* Malformed trees: a pair named twice inside a node, and a pair named by two
  nodes.
* An SLVERR response.
* A node that straddles a 4 KB boundary (R8).
* Flat and tiny treelets, and areas at the flush and saturation ends.
* A core reset alone in mid-treelet and in mid-burst with ``axi_wready`` low, and
  a transfer in the first cycle after it (R4, R5).
* A ring reset alone in mid-traffic, with a ring access in the first cycle after
  it (R5).
* A quick disable and re-enable with a new base while a treelet is in work.
* The done count checked against the written image each time it rises.
