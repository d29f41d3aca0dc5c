Third whole sign-off run
========================

``signoff run signoff/bistort_dqe.toml --record --out build/signoff`` ran on the
layout that ``make finish views`` built at commit 6c17b4a (the shift constraints
with both clocks in phase, the traceback's clock gates, the elbow keep-out, the
committed views under ``[[rebuilt]]`` and twelve planted faults), in 43 minutes,
and printed SIGNOFF PASS.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 91 s
   PASS  crossings    5 of 5 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 528 s
   PASS  lvs          7 of 7 items passed, 1012 s
   PASS  slack        36 of 36 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 1140 s
   PASS  power        4 of 4 items passed, 1359 s
   PASS  exceptions   3 of 3 items passed, 2058 s
   PASS  ir           2 of 2 items passed, 2143 s
   PASS  routing      6 of 6 items passed, 2557 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 202 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bistort_dqe: 30 passed; not applicable: frozen, antenna, levels, record

A run with ``--record`` writes the record and does not compare with it, so the
record check is first judged by the next run (the fresh-clone run below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second whole run (4c233ef)
     - Third whole run (6c17b4a)
   * - Setup slack, func, SS / FF
     - +27.3 / +266.3 ps
     - +28.5 / +260.2 ps
   * - Hold slack, func, SS / FF
     - +14.2 / +5.0 ps
     - +14.9 / +4.5 ps
   * - Shift setup at SS, lockup step hold at FF
     - +4.91 ns, not checked
     - +4.88 ns, +4.90 ns
   * - Static IR drop, VDD / VSS
     - 1.80 / 1.85%
     - 1.80 / 1.80%
   * - Power at the workload, TT
     - 72.5 mW
     - 70.4 mW (macros 57.7 mW)
   * - Clock power
     - 3.77 mW
     - 3.20 mW
   * - Registers behind a clock gate
     - 90.5%
     - 96.3%
   * - Exceptions, excepted endpoints
     - 10, 320
     - 8, 206
   * - Synthesized / placed cells
     - 104,721 / 118,901
     - 105,841 / 119,879
   * - Control mutants caught
     - 95.0%
     - 90.0% (bar 70%)

The exceptions fell because the ``shift`` mode no longer drops hold between the
clocks. The traceback's gates cut clock power by 0.57 mW. The worst paths by class
are in ``runs/closure_worst_paths.rst``, and the other findings of this round in
``runs/closure_findings.rst``.

Clock gating on the final layout (``make clock_gating_report``):

.. code-block:: text

   unit                                 registers  gated ungated with enable gated share gates
   gen_lane[0]                               8636   8392     244         201       97.2%    33
   gen_lane[0] traceback                      613    598      15           5       97.6%     4
   register bank                              160     45     115         112       28.1%     1
   total                                    21189  20406     783         634       96.3%    83

Left open: the register bank's 112 enabled flops and each lane's two header words
(122 flops) hold still for most of the workload and still run ungated. Together they
are 1.7% of the registers.
