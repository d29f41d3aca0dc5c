Release 2.1
===========

Release 2.1 is the metal-only ECO on the 2.0 layout that adds the ``stray`` flag, the
summary's ``lane`` field and version 0x03 (``runs/eco_2_1.rst``). Releases 1.0, 1.1 and
2.0 stay as released. The runs below were made in a separate clone of the project
whose ``build/`` held the 1.0, 1.1 and 2.0 builds that ``make`` had made from the
committed files (2.0 final DEF SHA-256 ``b26086a6...``, as released) and the 2.1
build that ``make v2_1_finish v2_1_views v2_1_synth`` made there (2.1 final DEF
``b5f9916c...``, the committed views rebuilt byte-equal). Nothing in that clone was
edited while a run was going.

Recording run (commit 5e3da73)
------------------------------

A release run needs a record of the 2.1 figures, and sign-off writes the record only
in a run of its own. ``signoff run signoff/bistort_dqe_2_1.toml --record --only
bench,size,placement,exceptions,constrained,slack,power,routing,parasitics -j 3``
took 54 minutes and wrote the 14 figures, committed in ``runs/signoff.csv`` (commit
0957293).

.. code-block:: text

   PASS  size         2 of 2 items passed, 25 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  parasitics   3 of 3 items passed, 1580 s
   PASS  slack        36 of 36 items passed, 1581 s
   PASS  bench        18 of 18 items passed, 1619 s
   PASS  power        4 of 4 items passed, 1677 s
   PASS  routing      6 of 6 items passed, 1828 s
   PASS  exceptions   3 of 3 items passed, 3214 s
   PASS  constrained  19 of 19 items passed, 3214 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=77.758 period_ns=0.833 setup_slack_ns=0.01676 hold_slack_ns=0.006232 ...

Setup +16.8 ps at SS, hold +6.2 ps at FF and 77.76 mW are 2.0's figures to within
0.1 ps and 0.01 mW.

First release run (commit 6c6f0c4, stopped)
-------------------------------------------

The first ``--release`` run failed its design group, and was stopped after 30
minutes, since a release run with a failed group cannot pass:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 124 s
           fail bench/runs: 14 runs (at most 12)

Sign-off takes twelve bench runs at most, and the 2.1 list had the twelve 1.1 runs
and two new ones (``stray``, ``summary_reset``); the recording run had passed its
bench group, which does not judge the count. The two new tests now run inside two
1.1 runs, the stray checks after ``+test=regs`` and the resets at a summary after
``+test=reset_core``, each with the output ready put back to its default first
(commit ca5ba85). All twelve runs passed on the 2.1 RTL in about 20 s together, and
the planted fault of a clear that wins over a drop now fails ``+test=regs``. The
groups that had passed before the stop (rebuilt, lock, size, placement, structure,
grid, frozen, lvs, parasitics, electrical, slack, corners, crossings) were not
taken as results.

Release run (commit ca5ba85)
----------------------------

``signoff run signoff/bistort_dqe_2_1.toml --release -j 3`` on that build:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 62 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 159 s
   PASS  frozen       6 of 6 items passed, 310 s
   PASS  placement    4 of 4 items passed, 311 s
   PASS  grid         7 of 7 items passed, 428 s
   PASS  crossings    5 of 5 items passed, 653 s
   PASS  lvs          7 of 7 items passed, 1101 s
   PASS  bench        16 of 16 items passed, 1416 s
   PASS  coverage     3 of 3 items passed, 2765 s
   PASS  equiv        6 of 6 items passed, 2822 s
   PASS  electrical   13 of 13 items passed, 3197 s
   PASS  parasitics   3 of 3 items passed, 3201 s
   PASS  slack        36 of 36 items passed, 3206 s
   PASS  corners      11 of 11 items passed, 3206 s
   PASS  macros       11 of 11 items passed, 3259 s
   PASS  rtl          7 of 7 items passed, 3394 s
   PASS  power        4 of 4 items passed, 3538 s
   PASS  ir           2 of 2 items passed, 3874 s
   PASS  gatesim      24 of 24 items passed, 4762 s
   PASS  exceptions   3 of 3 items passed, 5260 s
   PASS  constrained  19 of 19 items passed, 5260 s
   PASS  clocks       16 of 16 items passed, 5260 s
   PASS  sdc          21 of 21 items passed, 5261 s
   PASS  routing      6 of 6 items passed, 5894 s
   PASS  drc          3 of 3 items passed, 6238 s
   PASS  mutants      2 of 2 items passed, 6273 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 653 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_lane_block_cycles=1190 synth_cells=1.0848e+05 die_area_um2=53804 core_area_um2=52807 cell_area_um2=19359 wire_length_um=8.3237e+05 power_mw=77.758 period_ns=0.833 setup_slack_ns=0.01676 hold_slack_ns=0.006232 timed_endpoints=86940 exceptions=8 excepted_endpoints=206 max_delays_ns=0.833
   SIGNOFF PASS bistort_dqe_2_1: 32 passed; not applicable: antenna, levels

The run took 116 minutes (1:56:11 wall clock); the machine's memory in use
peaked at 41.2 GB in one-minute samples of the whole machine (the largest single
process 28.4 GB). Frozen applied and passed 6 of 6 (base layers, clock tree, ports,
pins, pin order and outline against the 2.0 final DEF, 0 changes each), the record
passed 16 of 16 and the faults group 4 of 4: the spare cell moved by one site and the
buffer added on an ECO net fail ``frozen``, the lane bit loaded without the forced
gate fails ``equiv``, and the clear that wins over a same-cycle drop fails
``+test=regs``. Coverage left nothing in ``uncovered.txt``; the mutants group caught
30 of 30 and 19 of 20 (mutant 94 survives, as in 2.0); the static IR drop is 2.10% on
``VDD`` and 1.62% on ``VSS``; the ``rtl`` check rests 5,534 of 64,639 compare points on
20,000 random cycles, as its note says.

``.ci/run`` with the 2.1 steps then passed from a fresh clone of commit 2b8e339 with an
empty environment in 1,142 s (19.0 minutes), and its ECO stage, on a 2.0 layout
rebuilt from nothing, gave the same 2.1 final DEF (SHA-256 ``b5f9916c...``). Not run:
the four-level ``make signoff`` from a fresh clone.
