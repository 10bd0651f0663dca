Run 003: the project's own checks on bad inputs
===============================================

Each check that the project writes was run once on an input that it must
reject.
Both cases are make targets, and ``make ci`` runs them on every landing.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/xcheck_reset.sh`` (``make xcheck-fault``)
     - a copy of the RTL whose ingest leaves ``receiving`` without a reset
     - ``XCHECK FAIL: 1999 of 1999 cycles with an unknown control output``
   * - ``scripts/check_floorplan.py`` (``make check-floorplan-fault``)
     - a copy of the placed DEF with ``u_nb_t0_even`` turned from MY (FN) to R0 (N)
     - ``FAIL u_nb_t0_even is N, not FN``

On the real RTL the reset check prints
``XCHECK PASS: 1999 cycles after reset, no unknown control output``.
In that run Icarus also prints immediate-assertion errors from the assembler
and the FIFO while their datapath registers, which have no reset, are still
unknown.
They come from the four-state evaluation of the assertion expressions, not
from a control output, and the two-state bench runs, where the same
assertions are live, never report them.
