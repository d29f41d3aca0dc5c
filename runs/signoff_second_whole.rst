Second whole sign-off run
=========================

``signoff run signoff/bistort_dqe.toml --record --out build/signoff`` ran on the
layout that ``make finish views`` built at commit 4c233ef (the power grid and notch
edge fixes of ``runs/grid_bumps_notch_fence.rst`` and the listed register-port
crossings), in 34 minutes (2,016 s wall time).

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 144 s
   PASS  slack        36 of 36 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1464 s
   PASS  routing      6 of 6 items passed, 1964 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row bistort_dqe:record: remove the row
   SIGNOFF FAIL bistort_dqe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - Second whole run
   * - Setup slack, func, SS / FF
     - +34.8 / +270.4 ps
     - +27.3 / +266.3 ps
   * - Hold slack, func, SS / FF
     - +16.6 / +4.9 ps
     - +14.2 / +5.0 ps
   * - Static IR drop, worst rail
     - 9.56%
     - 1.85%
   * - Router violations
     - 7
     - 0
   * - Placed cells
     - 119,798
     - 118,901

The run wrote ``runs/signoff.csv``, so its own pending row for the record check had
nothing left to cover, and that stale row was the only failure. The row (the last
one) and ``signoff/pending`` were removed after the run. No whole run has been made
since, so the verdict SIGNOFF PASS has not been printed and the block is not
declared signed off.
