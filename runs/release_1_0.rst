Release 1.0
===========

The release build is a fresh clone of commit fa18ccb in ``/var/cache`` with an
empty ``build/`` folder. ``make signoff`` cleaned, rebuilt every stage from
synthesis to the views in about four minutes, ran the route, floorplan, clock tree
and loop slack checks and the project's own checks (four-state reset simulation on
RTL and netlist, equivalence in 36 s, scan shift through all 16 chains, shift-mode
hold exceptions, clamp constant, lane and traceback unit benches, Vt mix), and then
the whole sign-off run, in 50 minutes in all. Every figure equalled the third whole
run's, so the record check passed with no difference.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 92 s
   PASS  slack        36 of 36 items passed, 987 s
   PASS  ir           2 of 2 items passed, 2197 s
   PASS  routing      6 of 6 items passed, 2533 s
   PASS  faults       12 of 12 items passed, 157 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bistort_dqe: 30 passed; not applicable: lock, frozen, antenna, levels

The fresh clone has no locked folder beside it, so the lock check had nothing to
compare there. The project's own copy of the lock was compared in the third whole
run (``runs/signoff_third_whole.rst``), which passed it.

The release run was made on commit 09256c7, which differs from fa18ccb only in
documents and the ``handoff_reports`` target, in the working repository beside the
locked folder, on the build of the third whole run (its final DEF and views are
byte-equal to the fresh clone's). Nothing was pending, the release bars applied,
and the run took 47 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 86 s
   PASS  slack        36 of 36 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 2206 s
   PASS  routing      6 of 6 items passed, 2633 s
   PASS  faults       12 of 12 items passed, 236 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bistort_dqe: 31 passed; not applicable: frozen, antenna, levels

Release build outputs
---------------------

The LEF and both Liberty views that the release build wrote are byte-equal to the
committed ones in ``views/``, and its final DEF is byte-equal to the DEF of the third
whole run's build, so the flow repeats exactly. The GDS sums of the two builds
differ, although they are streamed from equal DEFs.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/final/bistort_dqe.gds``
     - 190,956,866
     - ``6569535a1df714efe9ea0bc45d8424b4c00b477717d0644e3bf0923d179b7a62``
   * - ``build/views/bistort_dqe.v``
     - 16,461,509
     - ``3552af5de4880fe4360256a5d3dbb6c1ab9110d0aafa94a07191d4d8ca0054df``
   * - ``build/views/bistort_dqe.spef``
     - 154,266,028
     - ``251715cc86d733053e9a1cc19bc87a88615bbac4e9be0382ed3a7fad8a42b7e9``
   * - ``build/final/9_final.def``
     - 174,898,801
     - ``df36934c62064ba47713d49cf35a2dd0a45f3e4501e2e44150c2cf7848425b0c``

GDS without time stamps
-----------------------

The GDS sum above differs from build to build because the stream carried the time
of writing in each cell record. Since commit ad591c6, ``flow/gds.py`` streams
without time stamps, and nothing else of the layout changed. On a rebuild of the
1.0 layout from the committed files (final DEF ``df36934c...``, byte-equal to the
table's), two streams of the final DEF gave the same file:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/final/bistort_dqe.gds``
     - 190,956,866
     - ``17c4086046a28b3248a00682b434221255acb00612fbe1f660cf1532f4c24b75``

Compared record by record, the old and the new stream of the same DEF differ only
in the library's and the 214 cells' header records (BGNLIB and BGNSTR), which hold
the time stamps. The 1.1 release records the sum that its fresh-clone build
gives.
