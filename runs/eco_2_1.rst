Release 2.1 ECO
===============

Release 2.1 (``stray``, the summary's ``lane`` field and version 0x03) was made as a
metal-only ECO on the 2.0 final database by ``v2_1/flow/eco.tcl`` (``make v2_1_eco``).
Every run below started from the 2.0 final database that ``make v2_finish`` had
rebuilt from the committed files, byte-equal to the release build's (final DEF
SHA-256 ``b26086a6...``, GDS ``fc6e1874...``).

Choice of the logic
-------------------

The 2.0 netlist was searched for the nets that the change needs, by a random
simulation of the whole netlist (1,024 patterns, with the upper address bits held
mostly low so that the decodes toggle) whose net signatures were compared with
the wanted functions. It found the STATUS and ID address decodes (``_159680_/Y``,
``_139825_/Y``), the read-data load enable (``_139810_/Y``), ``head[0]`` in true polarity,
the inverted forced gate and the inverted core reset beside dispatch, and none for
``fire & ~in_block`` or for a STATUS write, which are therefore built from spares.
The read data of bits 0 and 2 pass an AO32 that selects between the new word and the
flop's own value under that load enable, so a term added at the word input (the
AO32's A1) changes only the two addresses.

The summary flop of bit 58 exists in 2.0 (synthesis keeps every register of the
source) with its D on a shared tie net and its clock from the summary gate. It
became the lane register by moving its D pin to ``head[0]`` through a spare buffer,
so no spare flop, no hold term and no second port register were needed.

First ECO run (commit 308d30d)
------------------------------

The stage read the 15 rows of ``v2_1/spares.tsv``, connected the spares in 0.1 s and
routed the touched nets again. The whole stage took 19 s on 8 threads.

.. code-block:: text

   spare table: 15 cells
   connected 15 spares, moved 3 loads
   rerouting 36 nets
   [INFO DRT-0199]   Number of violations = 6.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.    (iteration 1)
   antenna violations on the detailed routes: 0
   used 15 spares, rerouted 36 nets

The 36 nets are the 15 new ones, the 7 tie nets that the spares left, the tie net
``_115697_`` that summary bit 58 left, and 13 nets of the 2.0 netlist that gained
loads or lost the two read-data inputs. Sign-off's ``frozen`` counts 38 nets
rerouted, two more than the stage touched, since the detailed router moved wires of
neighbours to clear its six first-iteration violations. The same run repeated by
make (commit ba9379f) gave the same final DEF (SHA-256 ``b5f9916c...``).

Setup and hold through the touched nets
---------------------------------------

``make v2_1_eco_paths`` times the worst path through each touched net on the 2.0
and the 2.1 layout, each corner in a session of its own. No slack is negative. The
new paths, and the 2.0 paths whose slack moved most:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup at SS, 2.0 / 2.1 (ps)
     - Hold at FF, 2.0 / 2.1 (ps)
     - Endpoint of the worst path
   * - ``eco_stray_next`` (flag D, from ``coef_head``)
     - new / 155.5
     - new / 30.6
     - ``spare_lane0_55_sdfhx1/D``
   * - ``eco_accept_n`` (from ``coef_valid``)
     - new / 181.9
     - new / 52.5
     - ``spare_lane0_55_sdfhx1/D``
   * - ``eco_stray`` (flag to the read mux)
     - new / 474.7
     - new / 98.1
     - ``u_regs.cross_rdata[2]`` D
   * - ``eco_read_id``
     - new / 161.4
     - new / 70.9
     - ``u_regs.cross_rdata[0]`` D
   * - ``eco_summary_lane``
     - new / 528.8
     - new / 65.9
     - ``u_out_merge.sum_data[58]`` D
   * - ``_022315_`` (``ready``)
     - 133.5 / 117.2
     - 60.9 / 66.5
     - ``coef_ready``
   * - ``_047104_`` (read-data load)
     - 226.0 / 155.5
     - 92.7 / 91.9
     - the flag's D, a new path
   * - ``net129`` (``coef_head``)
     - 108.9 / 101.0
     - 36.0 / 30.6
     - header clock gate enable; hold at the flag's D

The worst setup and hold of the whole layout stayed as in 2.0 in the stage's own
report (10.9 ps and 7.1 ps with the flow's margins). The loop slack report of the ECO
layout is within 0.5 ps of 2.0's on all 32 loop paths (``make v2_1_loop_slack``),
the port registers stay within 25.1 ps of their mean arrival at SS (limit 30 ps),
and the abstract and timing views moved most on ``coef_head`` (19.9 ps at SS) and
``coef_ready`` (15.6 ps), the two ports whose nets gained loads.

Checks of the layout
--------------------

On this layout ``make v2_1_route_check``, ``v2_1_check_floorplan`` (exactly the 15
spares of the table off their tie, every other spare input still on it), ``v2_1_clock_tree``,
``v2_1_shift_holds``, ``v2_1_scan_shift`` (16 chains of 1,332 flops), ``v2_1_xprop`` (RTL
and netlist) and ``v2_1_masks`` passed. The mask listing found M2 to M7 and V1 to V6
changed and every base layer, M1 and V0 unchanged.

Equivalence
-----------

Sign-off's ``equiv`` (the ECO netlist against the synthesis of the 2.1 RTL) passed in
111 s, and its ``rtl`` check passed with the note that 5,534 of 64,639 compare points
rest on 20,000 random cycles (``signoff run ... --only equiv,rtl``).

The project's equivalence run (``make v2_1_equivalence``) first ended undecided
(exit 2, "no relation between the registers was found") with the 2.1 synthesis
stages as hints, with the 2.0 stages, with both, in the settled mode, with a reset
sequence and with the flag's flop renamed, and netlist against netlist too. The
hints' register list said which traceback ``slot`` bits synthesis kept, and the 2.0
and 2.1 syntheses keep different subsets of the bits that are never read (record
bits 16, 20, 24 and 28, used only by odd states). It also named ``u_regs.stray`` by
a flop that the ECO netlist does not have. With those 49 rows fitted to the ECO
netlist (``tools/fit_hints.py``), the run proves the ECO netlist against the 2.1 RTL
in 30 s. With the same fitted hints, ECO netlists with the read term fed from the
wrong net, or with summary bit 58 back on its tie, end undecided, which the check
reports as a failure.
