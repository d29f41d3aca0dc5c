First whole sign-off run
========================

``signoff run signoff/bistort_dqe.toml --out build/signoff`` ran on the layout of
commit f26393c (RTL, constraints and flow) with the configuration of 58bb423, in
34 minutes (2,044 s wall time). Verdict: SIGNOFF FAIL. 25 groups passed, 4
failed, 5 did not apply.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  gatesim      22 of 22 items passed, 555 s
   PASS  slack        36 of 36 items passed, 744 s
   PASS  lvs          7 of 7 items passed, 749 s
   PASS  mutants      2 of 2 items passed, 941 s
   PASS  drc          3 of 3 items passed, 980 s
   FAIL  crossings    1 of 2 items passed, 130 s
   FAIL  ir           0 of 2 items passed, 1524 s
           fail drop/VDD: 9.0114 % (at most 3), 63.1 mV at gen_lane[0].u_lane.u_surv_mem.u_macro (222.2, 44.064)
           fail drop/VSS: 9.5649 % (at most 3), 67 mV at gen_lane[1].u_lane.u_coef_mem0.u_macro (36.008, 22.944)
   FAIL  routing      5 of 6 items passed, 1997 s
           fail rules/Metal_Spacing/M5: 7 in .../routing/violations.txt: coef_data[26] and obstruction ... at 155.148 115.797 um
   ERROR record       0 of 1 items passed, 0 s

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / FF
     - +34.8 ps / +270.4 ps
   * - Hold slack, func, SS / FF
     - +16.6 ps / +4.9 ps
   * - Synthesized cells, placed cells
     - 104,721, 119,798
   * - Cell area, macro area
     - 18,598 um2, 7,022 um2
   * - Lines, branches covered
     - 100%, 100%
   * - Mutants caught (all, control)
     - 96.7%, 95.0%
   * - Power in the workload run
     - 72.5 mW, of which 57.7 mW in the macros
   * - ``bench_lane_block_cycles``
     - 1,190 (at most 1,400)

Crossings. The 79 unlisted crossings were all of the register port. They were
listed in the configuration as the request and acknowledge synchronizers and two
qualified groups (request word, read data), and ``--only crossings`` then passed
5 of 5 items.

IR drop. The worst drop sits at the SRAM macros, whose current enters the grid
through their M4 supply bars. The macros carry 57.7 mW of the 72.5 mW. This is a
miss of three times the limit and needs the grid over the macros and the feed from
the M9 points to be reworked. It is listed in ``signoff/pending``.

Routing. Seven M5 spacing markers lie between ``coef_data`` pins on the notch's
inner edge (y = 115.8 um) and the routing obstruction that closes the notch. The
flow's own router check reported no violation, because the obstruction is not a
wire of the router. Listed in ``signoff/pending``.

Record. ``runs/signoff.csv`` has no row yet. It is written by a run with
``--record`` once the misses above are closed.

Mutant survivors (within the bars): ``gen_lane[1].u_lane.u_coef_mem1.we`` stuck at
1 survives because a coefficient word is read once a block and written again
before its next read, and the overwrite model returns the old word on a write.
``read_enable`` stuck at 1 in ``dqe_lane_position`` only reads the same word four
times.
