Release 2.2
===========

Release 2.2 is the 2.1 function with the register-port and lane-time mends, laid
out anew on the 2.0 floorplan (``runs/v2_2_layout.rst``, ``runs/faults_2_2.rst``).
Releases 1.0 to 2.1 stay as released. The 2.0 and 2.1 builds that ``make`` made from
the committed files in this session have the released final DEFs (2.0 ``b26086a6...``,
2.1 ``b5f9916c...``), and the 2.2 build has the final DEF ``453900b5...``, from which
the committed 2.2 views were copied.

Recording run (commit f54106e)
------------------------------

A release run needs a record of the 2.2 figures, and sign-off writes the record only
in a run of its own. ``signoff run signoff/bistort_dqe_2_2.toml --record --only
bench,size,placement,exceptions,constrained,slack,power,routing,parasitics -j 2``
took 69 minutes, used at most 25.4 GB of memory machine-wide in one-minute samples
(a CI run went beside it), and wrote the 14 figures, committed in
``runs/signoff.csv`` (commit a6b4dbd). It ran on two jobs, since 2.2 synthesizes to
116,341 cells and 2.1's run on three jobs had used up to 41.2 GB with fewer.

.. code-block:: text

   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  parasitics   3 of 3 items passed, 2217 s
   PASS  slack        36 of 36 items passed, 2220 s
   PASS  power        4 of 4 items passed, 2617 s
   PASS  routing      6 of 6 items passed, 2784 s
   PASS  bench        16 of 16 items passed, 2789 s
   PASS  exceptions   3 of 3 items passed, 4125 s
   PASS  constrained  19 of 19 items passed, 4125 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_block_cycles=1189 synth_cells=1.1634e+05 ... cell_area_um2=21523 wire_length_um=9.2894e+05 power_mw=78.034 period_ns=0.833 setup_slack_ns=0.01615 hold_slack_ns=0.005162 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2
     - 2.1
   * - Setup slack at SS
     - +16.2 ps
     - +16.8 ps
   * - Hold slack at FF
     - +5.2 ps
     - +6.2 ps
   * - Power at the workload
     - 78.03 mW
     - 77.76 mW
   * - Cell area
     - 21,523 um2
     - 19,359 um2
   * - Synthesized cells
     - 116,341
     - 108,477
   * - Wire length
     - 928,940 um
     - 832,365 um
   * - Lane cycles of the workload (mean)
     - 1,189
     - 1,190

Release run (commit a6b4dbd)
----------------------------

``signoff run signoff/bistort_dqe_2_2.toml --release -j 2`` was started in a separate
clone of commit a6b4dbd whose ``build/`` is the folder in which the records above
were made. Nothing in that clone was edited while the run was going.
It took 144.5 minutes and used at most 33.8 GB of memory machine-wide in one-minute
samples.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 308 s
   PASS  lvs          7 of 7 items passed, 856 s
   PASS  equiv        6 of 6 items passed, 955 s
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed, 3752 s
   PASS  rtl          7 of 7 items passed, 3815 s
           note: not a full proof: 5658 of 76035 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 4066 s
   PASS  gatesim      24 of 24 items passed, 6295 s
   PASS  drc          3 of 3 items passed, 7648 s
   PASS  mutants      2 of 2 items passed, 7883 s
           note: survivor 93 (control): dqe_traceback.v:281: coded_groups[0] stuck at 1
   PASS  faults       3 of 3 items passed, 729 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bistort_dqe_2_2: 32 passed; not applicable: antenna, levels

Static IR drop was 2.11% (14.8 mV), with the same bump points as 2.0 and 2.1 (2.10%).
The mutants group kills 100% of the datapath mutants and 95% of the control ones.
Its one survivor is 93, a bit of the traceback's coded-group count stuck at 1, which
survives as 94 did in 2.0 and 2.1. In the CI run of commit 5a7e940 mutant 105
(``busy`` stuck at 0 in the next-rate copy's condition) survived as well, and no test
can kill it: a lane is busy only while its rate flops are marked ready, so the term is
redundant. The fault copies lacked 163 built files
of over 1 MB, as sign-off noted, and each fault still failed its named item.
