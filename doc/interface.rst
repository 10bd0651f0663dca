Interface of the BVH node emitter
=================================

The emitter has a binary-node link from the hierarchy builder on the west edge,
an AXI4 write master on the east edge, the configuration ring on the north edge
and the scan ports on the south edge.
All core ports are timed on ``clk``; the ring ports are timed on ``cfg_clk``.
Record, node and arithmetic rules are in ``doc/specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``bn_valid``
     - in
     - 1
     - clk
     - record valid
   * - ``bn_ready``
     - out
     - 1
     - clk
     - emitter takes the record at a rising edge where both are high
   * - ``bn_last``
     - in
     - 1
     - clk
     - last record of a treelet
   * - ``bn_data``
     - in
     - 256
     - clk
     - record
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - clk
     - write address handshake
   * - ``axi_awid``
     - out
     - 4
     - clk
     - always 0
   * - ``axi_awaddr``
     - out
     - 48
     - clk
     - 64-byte aligned line address
   * - ``axi_awlen``
     - out
     - 8
     - clk
     - 1, or 0 for a half node at a 4 KB boundary
   * - ``axi_awsize``, ``axi_awburst``
     - out
     - 3, 2
     - clk
     - 6 (64 bytes), 1 (INCR)
   * - ``axi_awlock``, ``axi_awcache``, ``axi_awprot``, ``axi_awqos``
     - out
     - 1, 4, 3, 4
     - clk
     - 0, 0011, 000, 0
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - clk
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out
     - 512, 64, 1
     - clk
     - data beat, byte strobes, last beat of the burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - clk
     - write response handshake
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 4, 2
     - clk
     - response ID (ignored), response (OKAY is 00)
   * - ``ring_in``, ``ring_out``
     - in, out
     - 32, 32
     - cfg_clk
     - ring data from the previous block and to the next
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1, 1, 1
     - cfg_clk
     - ring strobes
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - clk
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk, cfg_clk
     - scan chains 0 to 14 on ``clk``, chain 15 on ``cfg_clk``

Binary-node link
----------------

A record is taken at a rising edge of ``clk`` where ``bn_valid`` and
``bn_ready`` are both high.
``bn_ready`` does not depend on ``bn_valid``, and the builder may hold
``bn_valid`` high for any number of cycles.
While a treelet buffer is free and the core is enabled, ``bn_ready`` stays high
and a record is taken every cycle.
``bn_ready`` is low during a core reset, until the core has been enabled, and
while the buffer that the next treelet needs is still draining.

AXI4 write master
-----------------

The writer follows the AXI4 rules: a valid stays high, with its payload
unchanged, until its handshake, and ``axi_wlast`` marks the last beat of each
burst.
Address and data of one burst may be offered in the same cycle, and the writer
may offer the address of a later burst before the data of an earlier one is
done.
``axi_bready`` is high except in the writer's reset, over the span given under
Resets.
A response other than OKAY (``axi_bresp`` not 00) sets ``error_response``.

Configuration ring
------------------

The ring is a chain of six 32-bit stages, stage 0 next to ``ring_in`` and
stage 5 driving ``ring_out`` from a register.
The strobes are sampled at each rising edge of ``cfg_clk``; a strobe held for
n cycles acts n times.
If more than one is high, shift wins over capture and capture over update.

.. list-table::
   :header-rows: 1

   * - Strobe
     - Action
   * - ``ring_shift``
     - stage 0 takes ``ring_in`` and stage k takes stage k - 1
   * - ``ring_capture``
     - each stage takes the value of its register below
   * - ``ring_update``
     - each writable register takes its stage

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Access
     - Fields
   * - 0
     - ``control``
     - read, write
     - bit 0 ``enable``; bits 31:1 read 0
   * - 1
     - ``base_low``
     - read, write while ``enable`` is 0
     - bits 31:6 node base 31:6; bits 5:0 read 0
   * - 2
     - ``base_high``
     - read, write while ``enable`` is 0
     - bits 15:0 node base 47:32; bits 31:16 read 0
   * - 3
     - ``first_index``
     - read, write while ``enable`` is 0
     - bits 23:0 first node index; bits 31:24 read 0
   * - 4
     - ``status``
     - read
     - bits 15:0 ``treelets_done``, modulo 2^16, bit 16 ``error_treelet``, bit 17
       ``error_tree``, bit 18 ``error_response``, bit 31 ``busy``, others 0
   * - 5
     - ``nodes_written``
     - read
     - count of nodes written since the enable, modulo 2^32

"While ``enable`` is 0" means the value of ``control`` before the update, so one
update can write the base and index and set ``enable`` together.
All registers reset to 0.
``status`` and ``nodes_written`` are copies of the core's counters, carried
across by three request and acknowledge pairs started one ``cfg_clk`` period
apart, so a capture returns values that are no more than four ``cfg_clk``
periods old.
After a ring reset, a capture before the seventh rising edge of ``cfg_clk``
after ``cfg_rst_n`` rises reads ``status`` and ``nodes_written`` as 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Link
     - AXI writer
     - Ring
   * - ``rst_n`` low alone
     - ``bn_ready`` low; treelets, contexts, FIFO and core status cleared
     - finishes every burst it has offered or started, takes every response,
       starts nothing new
     - keeps its registers; status reads as cleared
   * - ``cfg_rst_n`` low alone
     - finishes the treelet in hand and those received, then ``bn_ready`` low
     - runs on
     - stages and registers cleared, ``ring_out`` 0, strobes ignored
   * - both low
     - as a core reset
     - cleared
     - cleared

Each reset pin passes a two-stage synchronizer in the domain that it resets.
The logic behind a pin is in reset at every rising edge of its clock from the
third after the pin falls to the second after it rises.
A pin change within the setup time of an edge may count from the next edge.
The AXI writer is behind both pins, so its reset runs from the third ``clk``
edge after both are low to the second after either rises.

No port takes a transfer while the logic behind it is in reset.

* ``bn_ready`` is low at every ``clk`` edge from the third after ``rst_n`` falls
  until the core is enabled again.
* ``axi_awvalid`` and ``axi_wvalid`` are low at every ``clk`` edge from the third
  after both pins are low, until the writer offers a burst of a node made after
  the reset.
* ``axi_bready`` is low at every ``clk`` edge from the third after both pins are
  low to the third after either rises.
* The ring ignores its strobes at every ``cfg_clk`` edge at which it is in reset,
  and takes them again from the third edge after ``cfg_rst_n`` rises.

Meeting requests
----------------

* A record and a pair read meet in the node buffer only on different treelet
  buffers, so they never conflict.
* A FIFO write and read in one cycle: the write is done and the read waits a
  cycle.
* A ring update or a ring reset while the core is sampling: the core samples
  only after its view of ``enable`` rises, an update cannot change the base and
  index while ``enable`` is 1, and a ring reset clears them long after the
  ``clk`` copy of the ring reset has held the core's view of ``enable`` at 0.
* A capture in the cycle that the core's status changes returns the old or the
  new value, and every capture four ``cfg_clk`` periods or more after the change
  returns the new one.
