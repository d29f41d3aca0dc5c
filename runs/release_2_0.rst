Release 2.0
===========

Release 2.0 is the 1.2 GHz speed grade of release 1.1 (``clk`` at 833 ps at SS,
0.63 V, 100 C); releases 1.0 (commit edbfed9) and 1.1 (commit bc14487) stay as
released. This record holds three runs in order: the first fresh-clone release run
(commit 02a47e5), whose 2.0 run failed its record check alone; the 2.0 release run
on the completed record (commit 82faa73); and a fresh clone of commit 99d5a8f whose
one ``make signoff`` printed SIGNOFF PASS for all three levels (the last section).
The first release build is a fresh clone of
02a47e5 with an empty ``build/`` folder, on which ``make signoff
SIGNOFF_FLAGS=--release`` cleaned, rebuilt and signed off 1.0 and then 1.1 as in
``runs/release_1_1.rst``, then built the 2.0 copy of the 1.1 source, its synthesis,
floorplan, placement, chains, clock tree, routes, GDS and views (``make v2_finish
v2_views``), ran the 2.0 own checks (``make v2_checks``) and ``signoff run
signoff/bistort_dqe_2_0.toml --release -j 2``. The make run started at 15:45 and
the 1.0 and 1.1 runs had both printed SIGNOFF PASS by 17:20.

Release 1.0 run
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 51 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  bench        15 of 15 items passed, 74 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 536 s
   PASS  gatesim      22 of 22 items passed, 679 s
   PASS  crossings    5 of 5 items passed, 691 s
   PASS  parasitics   3 of 3 items passed, 841 s
   PASS  electrical   13 of 13 items passed, 842 s
   PASS  slack        36 of 36 items passed, 847 s
   PASS  corners      11 of 11 items passed, 847 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  lvs          7 of 7 items passed, 935 s
   PASS  drc          3 of 3 items passed, 1051 s
   PASS  power        4 of 4 items passed, 1118 s
   PASS  macros       11 of 11 items passed, 1120 s
   PASS  ir           2 of 2 items passed, 1316 s
   PASS  rtl          7 of 7 items passed, 1648 s
   PASS  exceptions   3 of 3 items passed, 1883 s
   PASS  constrained  19 of 19 items passed, 1884 s
   PASS  clocks       16 of 16 items passed, 1884 s
   PASS  sdc          21 of 21 items passed, 1884 s
   PASS  routing      6 of 6 items passed, 2333 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 141 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bistort_dqe: 31 passed; not applicable: frozen, antenna, levels

Release 1.1 run
---------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  crossings    5 of 5 items passed, 442 s
   PASS  macros       11 of 11 items passed, 447 s
   PASS  mutants      2 of 2 items passed, 452 s
   PASS  frozen       5 of 5 items passed, 544 s
   PASS  equiv        6 of 6 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 842 s
   PASS  lvs          7 of 7 items passed, 1098 s
   PASS  electrical   13 of 13 items passed, 1192 s
   PASS  parasitics   3 of 3 items passed, 1199 s
   PASS  slack        36 of 36 items passed, 1235 s
   PASS  corners      11 of 11 items passed, 1235 s
   PASS  drc          3 of 3 items passed, 1280 s
   PASS  power        4 of 4 items passed, 1418 s
   PASS  rtl          7 of 7 items passed, 1843 s
   PASS  exceptions   3 of 3 items passed, 2139 s
   PASS  constrained  19 of 19 items passed, 2139 s
   PASS  clocks       16 of 16 items passed, 2140 s
   PASS  sdc          21 of 21 items passed, 2140 s
   PASS  ir           2 of 2 items passed, 2181 s
   PASS  routing      6 of 6 items passed, 2635 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 176 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bistort_dqe_1_1: 32 passed; not applicable: antenna, levels

Both printed SIGNOFF PASS with the record check passing 16 of 16, and their final
DEFs and GDS came out byte-equal to the released builds (1.0 DEF ``df36934c...``,
GDS ``17c40860...``; 1.1 DEF ``49f4abf5...``, GDS ``b70e27d1...``; the full sums are
in ``runs/release_1_1.rst``).

Release 2.0 run
---------------

``make v2_checks`` passed on the way. The 2.0 run then took 2 hours 38 minutes on
two cores (the whole make run 260 minutes):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  crossings    5 of 5 items passed, 475 s
   PASS  grid         7 of 7 items passed, 691 s
   PASS  equiv        6 of 6 items passed, 691 s
   PASS  lvs          7 of 7 items passed, 729 s
   PASS  frozen       4 of 4 items passed, 950 s
   PASS  bench        16 of 16 items passed, 1600 s
   PASS  power        4 of 4 items passed, 4489 s
   PASS  parasitics   3 of 3 items passed, 4970 s
   PASS  electrical   13 of 13 items passed, 4971 s
   PASS  slack        36 of 36 items passed, 4973 s
   PASS  corners      11 of 11 items passed, 4973 s
   PASS  ir           2 of 2 items passed, 5037 s
   PASS  macros       11 of 11 items passed, 5149 s
   PASS  rtl          7 of 7 items passed, 5231 s
   PASS  coverage     3 of 3 items passed, 5263 s
   PASS  exceptions   3 of 3 items passed, 6751 s
   PASS  clocks       16 of 16 items passed, 6751 s
   PASS  constrained  19 of 19 items passed, 6752 s
   PASS  sdc          21 of 21 items passed, 6752 s
   PASS  routing      6 of 6 items passed, 6887 s
   PASS  gatesim      24 of 24 items passed, 7656 s
   PASS  drc          3 of 3 items passed, 8843 s
   PASS  mutants      2 of 2 items passed, 9051 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 178 s
   FAIL  record       12 of 13 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2
   SIGNOFF FAIL bistort_dqe_2_0 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Every group that judges the layout passed, with the frozen group applying (ports,
pins, pin order and outline, 0 changes each against the 1.1 final DEF). The run is
nevertheless SIGNOFF FAIL, since its record check found three figures that the
record did not yet hold (``cell_area_um2``, ``core_area_um2``, ``die_area_um2``):
the recording run of commit af58aa9 ran seven groups without ``placement``, which
measures them. A run of the placement group alone with ``--record`` (31 s, on the
same fresh build) then wrote them to ``runs/signoff.csv``: die 53,804 um2, core
52,806.7 um2, cells 19,358.8 um2. The other twelve figures of the release run
matched the record. **Release 2.0 is therefore not signed off**: the release run has
to be repeated on the commit that holds the completed record.

Figures of the 2.0 release run:

* Static IR drop, ideal supplies at the 36 bump points of each rail: VDD 2.10%
  (14.7 mV at lane 0's second coefficient SRAM), VSS 1.62% (11.3 mV), against 3%.
* DRC: 0 judged violations on 116 of 576 windows (118,673 markers in the 14 rules
  that stock blocks break too, not judged); LVS 7 of 7 (0 shorts, 0 opens of the
  traced nets).
* Coverage 100% of 983 lines and 100% of 453 branches. Mutants 30 of 30 and 19 of
  20 caught; survivor 94 as in 1.1.
* The four planted 2.0 faults were caught: lane 1's macros in the south-west corner
  (floorplan check), a spare cell's input floating (floorplan check's spare ties),
  a multicycle path on the template-to-rate loop (loop slack report, exit 2) and a
  plain register on the level link (the locked backpressure run fails).
* The RTL comparison's note: 5,739 of 64,637 compare points rest on 20,000 random
  cycles.

Release build outputs
---------------------

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/v2_0/final/bistort_dqe.gds``
     - 191,724,790
     - ``fc6e1874bda2631108f693a888243e92fd1e33aa2e2e24af66bc0791a50169bc``
   * - ``build/v2_0/final/9_final.def``
     - 174,484,904
     - ``b26086a6605e68b45b6984e88f1920fbc3e445c64c5f9c5c0cfd66139b64abdb``
   * - ``build/v2_0/views/bistort_dqe.v``
     - 17,233,833
     - ``afcc1852b294d212ca9ff47faaab4acdb22a1ddf8b0825ae329b0318e3ab6d9a``
   * - ``build/v2_0/views/bistort_dqe.spef``
     - 152,297,203
     - ``87897524d24ec3fa1519b55c689c45eea20021208cbbff26b0a8acde5556b39a``

These equal the build of the recording run, and the built 2.0 LEF and Liberty views
equal the committed ones (``rebuilt``, 3 of 3).

Release 2.0 run on the completed record
---------------------------------------

The fresh clone was brought to commit 82faa73, which adds the three area figures to
the record and changes only documents and records besides, and its build (the one
above, byte-equal) was signed off again with ``signoff run
signoff/bistort_dqe_2_0.toml --release -j 3``, alone on the machine. It took 96
minutes; one-minute samples of the memory in use never exceeded 36 GB:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  frozen       4 of 4 items passed, 192 s
   PASS  grid         7 of 7 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 539 s
   PASS  lvs          7 of 7 items passed, 680 s
   PASS  coverage     3 of 3 items passed, 1020 s
   PASS  parasitics   3 of 3 items passed, 1365 s
   PASS  electrical   13 of 13 items passed, 1366 s
   PASS  slack        36 of 36 items passed, 1368 s
   PASS  corners      11 of 11 items passed, 1368 s
   PASS  crossings    5 of 5 items passed, 2287 s
   PASS  power        4 of 4 items passed, 2630 s
   PASS  bench        16 of 16 items passed, 2757 s
   PASS  rtl          7 of 7 items passed, 2792 s
   PASS  macros       11 of 11 items passed, 2983 s
   PASS  ir           2 of 2 items passed, 3045 s
   PASS  routing      6 of 6 items passed, 4112 s
   PASS  exceptions   3 of 3 items passed, 4216 s
   PASS  constrained  19 of 19 items passed, 4217 s
   PASS  clocks       16 of 16 items passed, 4217 s
   PASS  sdc          21 of 21 items passed, 4218 s
   PASS  gatesim      24 of 24 items passed, 4324 s
   PASS  drc          3 of 3 items passed, 5431 s
   PASS  mutants      2 of 2 items passed, 5458 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 235 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bistort_dqe_2_0: 32 passed; not applicable: antenna, levels

This is the 2.0 release run: SIGNOFF PASS with nothing pending, the frozen group
applying and passing, and the record check passing 16 of 16. Release 2.0 is commit
82faa73. The 1.0 and 1.1 release runs above come from the same fresh build, one
commit earlier (02a47e5), whose changes to 82faa73 are documents and records only;
the next section runs all three levels in one ``make signoff``.

Fresh clone of 99d5a8f: all three levels in one make signoff
-------------------------------------------------------------

A fresh clone of commit 99d5a8f (82faa73 plus documents, the CI record and
``V2_SIGNOFF_JOBS ?= 3`` in the Makefile) with an empty ``build/`` folder ran
``make signoff SIGNOFF_FLAGS=--release`` alone on the machine. It started at 22:40
and ended after 227.8 minutes with make's exit status 0: the 1.0 run ended at 23:40,
the 1.1 run at 00:31, the 2.0 layout and views were built by 00:34 and the 2.0 run
(``-j 3``) ended at 02:27. Its verdict lines, in order:

.. code-block:: text

   SIGNOFF PASS bistort_dqe: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bistort_dqe_1_1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS bistort_dqe_2_0: 32 passed; not applicable: antenna, levels

Each run's record check passed 16 of 16 and each faults group passed (1.0 12 of 12,
1.1 3 of 3, 2.0 4 of 4); the 2.0 frozen group applied and passed (4 of 4, 0 changes
each). The 2.0 run's groups:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  placement    4 of 4 items passed, 200 s
   PASS  frozen       4 of 4 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  grid         7 of 7 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  crossings    5 of 5 items passed, 860 s
   PASS  coverage     3 of 3 items passed, 2006 s
   PASS  macros       11 of 11 items passed, 2252 s
   PASS  parasitics   3 of 3 items passed, 2357 s
   PASS  electrical   13 of 13 items passed, 2358 s
   PASS  slack        36 of 36 items passed, 2360 s
   PASS  corners      11 of 11 items passed, 2360 s
   PASS  bench        16 of 16 items passed, 2940 s
   PASS  power        4 of 4 items passed, 2974 s
   PASS  rtl          7 of 7 items passed, 3061 s
   PASS  ir           2 of 2 items passed, 3486 s
   PASS  routing      6 of 6 items passed, 4314 s
   PASS  exceptions   3 of 3 items passed, 4466 s
   PASS  constrained  19 of 19 items passed, 4467 s
   PASS  clocks       16 of 16 items passed, 4467 s
   PASS  sdc          21 of 21 items passed, 4467 s
   PASS  gatesim      24 of 24 items passed, 4979 s
   PASS  mutants      2 of 2 items passed, 6219 s
   PASS  drc          3 of 3 items passed, 6221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 280 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bistort_dqe_2_0: 32 passed; not applicable: antenna, levels

The figures line of the 2.0 run: setup slack 16.8 ps, hold slack 6.2 ps, power
77.758 mW, 108,870 synthesized cells, die 53,804 um2, cells 19,359 um2. IR drop
2.1029% VDD (14.7 mV at lane 0's second coefficient SRAM) and 1.6213% VSS
(11.3 mV), LVS 7 of 7, coverage 983 of 983 lines and 453 of 453 branches,
mutants 30 of 30 and 19 of 20 (survivor 94, as before). These equal the earlier
runs' figures, as the layouts are the same bytes: the 1.0 final DEF and GDS
(``df36934c...``, ``17c40860...``), the 1.1 ones (``49f4abf5...``,
``b70e27d1...``) and the 2.0 GDS, DEF, netlist and SPEF (``fc6e1874...``,
``b26086a6...``, ``afcc1852...``, ``87897524...``) came out with the SHA-256 sums
given above and in ``runs/release_1_1.rst``.
