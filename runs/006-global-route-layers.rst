Run 006: global route and its layer assignment
==============================================

The first global-route stage routed the clock-tree database of run 005
(trial 2), then repaired timing on the router's parasitics.
Routing took 10.5 minutes with 13 extra rounds and ended without overflow::

    M2  1033722  390661  37.79%  0 / 0 / 0
    M3  1468778  608790  41.45%  0 / 0 / 0
    M6   952397  199561  20.95%  0 / 0 / 0
    M7   961204   37115   3.86%  0 / 0 / 0

On its parasitics setup was far worse than on the placement estimate::

    [INFO RSZ-0094] Found 1687 endpoints with setup violations.
    0* | ... | -407.752 | -66261.7 | -150263.9 | 1687 | u_engine.u_collapse.context_parent\[263\]/D

The same endpoint had +24.8 ps on the placement estimate.
Its path starts at the node-buffer read register, crosses the die through
BUFx2 repeaters and ends in the context's compare chain, and most of the long
wires on such paths were on M2 and M3 (46 and 36 ohm/um) while M7
(12.5 ohm/um) carried 4% of its capacity.
Repair_design on those parasitics made no progress in 20 minutes, and
repair_timing none in 15, so both were stopped.

Fix
---

We route the most critical tenth of the nets first and choose their layers by
resistance (``-resistance_aware -critical_nets_percentage 10``), and the
stage no longer repairs.

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - Default
     - Resistance-aware
   * - Setup WNS / TNS at SS
     - -407.8 ps / -150.3 ns
     - -39.1 ps / -0.94 ns
   * - Hold WNS / TNS at FF
     - not reported
     - -54.0 ps / -5.12 ns
   * - M6 / M7 use
     - 21.0% / 3.9%
     - 25.1% / 8.1%
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 1,213,209 um
     - 1,196,341 um
   * - Run time
     - 10.5 min
     - 19 min

Both columns route the same database with the same settings otherwise; the
right one ran from a probe script identical to ``flow/grt.tcl`` in its
commands.
Timing after detailed routing and extraction is in run 007.
