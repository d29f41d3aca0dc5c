Release 1.1
===========

Release 1.1 is commit bc14487 (release 1.0 is commit edbfed9). The release build is
a fresh clone of bc14487 beside the locked folder, with an empty ``build/`` folder,
on which ``make signoff SIGNOFF_FLAGS=--release`` cleaned, rebuilt every stage of
1.0 from synthesis to the views, ran the 1.0 route, floorplan, clock tree and loop
slack checks and the 1.0 own checks, ran ``signoff run signoff/bistort_dqe.toml
--release``, then built the 1.1 patched copy, its reference synthesis, the ECO
stage, fill, GDS and views (``make eco``), ran the 1.1 own checks (``make
eco_checks``) and ``signoff run signoff/bistort_dqe_1_1.toml --release``. Both runs
are the release runs of commit bc14487, made with the release bars (nothing may be
open), and both printed SIGNOFF PASS.

Release 1.0 run
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 364 s
   PASS  slack        36 of 36 items passed, 759 s
   PASS  mutants      2 of 2 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  rtl          7 of 7 items passed, 1342 s
   PASS  routing      6 of 6 items passed, 1844 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       12 of 12 items passed, 103 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bistort_dqe: 31 passed; not applicable: frozen, antenna, levels

The record check compared every figure of the run with the 1.0 rows of
``runs/signoff.csv`` (16 of 16). The RTL comparison's note says that 5,553 of
64,461 compare points rest on 20,000 random cycles, as in earlier runs.

Release 1.1 run
---------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 90 s
   PASS  frozen       5 of 5 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  slack        36 of 36 items passed, 748 s
   PASS  rtl          7 of 7 items passed, 1439 s
   PASS  ir           2 of 2 items passed, 1694 s
   PASS  routing      6 of 6 items passed, 2140 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 128 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bistort_dqe_1_1: 32 passed; not applicable: antenna, levels

Release build outputs
---------------------

The final DEFs and the views of both releases came out byte-equal to the builds
that the records were made on, and the GDS of 1.0 repeats the sum that
``runs/release_1_0.rst`` gives for a stream without time stamps.

.. list-table::
   :header-rows: 1

   * - Release
     - File
     - Bytes
     - SHA-256
   * - 1.0
     - ``build/final/bistort_dqe.gds``
     - 190,956,866
     - ``17c4086046a28b3248a00682b434221255acb00612fbe1f660cf1532f4c24b75``
   * - 1.0
     - ``build/final/9_final.def``
     - 174,898,801
     - ``df36934c62064ba47713d49cf35a2dd0a45f3e4501e2e44150c2cf7848425b0c``
   * - 1.0
     - ``build/views/bistort_dqe.v``
     - 16,461,509
     - ``3552af5de4880fe4360256a5d3dbb6c1ab9110d0aafa94a07191d4d8ca0054df``
   * - 1.0
     - ``build/views/bistort_dqe.spef``
     - 154,266,028
     - ``251715cc86d733053e9a1cc19bc87a88615bbac4e9be0382ed3a7fad8a42b7e9``
   * - 1.1
     - ``build/eco/final/bistort_dqe.gds``
     - 191,056,920
     - ``b70e27d1e057386ea7fc3210030c746d74f7e58e82b64a7aaed541519c47dad4``
   * - 1.1
     - ``build/eco/final/9_final.def``
     - 174,966,386
     - ``49f4abf5dd1c876b8e09202aa625c993c0ee9a23a07676361e14452da04eebb7``
   * - 1.1
     - ``build/eco/views/bistort_dqe.v``
     - 16,473,743
     - ``a0e9c3a343a19593d935030c7b85a590df9d268b8676422a7ab47136b71dd6db``
   * - 1.1
     - ``build/eco/views/bistort_dqe.spef``
     - 154,514,325
     - ``fbbfa208cfd754f8970dfd92bd05f1f14082a85138d9433288609dd3a275fe77``


The committed LEF and Liberty views of both releases equal the built ones (the
``rebuilt`` checks, 3 of 3 each). The 1.1 release run wrote no record, since
``--release`` compares with ``runs/signoff.csv``, and its 16 figures matched the
second whole run's (record 16 of 16).

The build took 77 minutes in all. The 1.1 own checks passed on the way (route,
floorplan and chains, utilization, clock tree, loop slack compared with 1.0's,
Vt mix, shift holds, four-state reset on RTL and netlist, scan shift through all
16 chains).

In the 1.1 run the mutants group left survivor 94 alone (the project overview,
section Release 1.1, gives why), and the RTL comparison's note says that 5,505 of
64,485 compare points rest on 20,000 random cycles.

Plain make signoff from a fresh clone
-------------------------------------

A second fresh clone of bc14487 with an empty ``build/`` ran ``make signoff``
without flags, in 82 minutes. Both levels printed SIGNOFF PASS, each record check
passed 16 of 16, and the final DEFs and the 1.0 GDS came out with the sums above:

.. code-block:: text

   SIGNOFF PASS bistort_dqe: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bistort_dqe_1_1: 32 passed; not applicable: antenna, levels
