Release 2.2 layout runs
=======================

Release 2.2 is the 2.1 RTL with the register-port and lane-time mends
(``v2_2/rtl.patch``), laid out anew by the 2.0 flow scripts with the settings of
``v2_2/flow/settings.tcl``. Each run below rebuilt ``build/v2_2`` with
``make v2_2_finish`` on 8 threads, in 4 to 6 minutes from synthesis to GDS, and was
judged with the 2.2 clock tree check, the floorplan check and sign-off's
``slack,electrical`` groups.

Regions
-------

The first synthesis of the mended RTL gave 116,107 cells (2.0: 108,878), with
3,828 more scan flops, the next-rate flops. Placement stopped before it began:

.. code-block:: text

   region lane0 needs 18919 um2: 8367 um2 of synthesized cells, 15189 um2 at 65% after growth by 1.18, 3730 um2 of macros with halos
   Error: place.tcl, 77 the regions do not fit: elbow strip edges x 64.468, y 23.589, shared room 1427 um2

The lane regions are sized at 65% density, and with the larger lanes they left the
shared corner 1,427 um2 for its 2,589 um2. The 2.0 scripts now read a file of later
settings (``FLOW_OVERRIDES``), and 2.2's sets the region density to 70%. The 2.0
and 2.1 final DEFs rebuilt with that hook are byte-equal to the released ones.

First layout
------------

The first layout (commit ff879d0) met timing in the flow (setup +10.5 ps, hold
+7.3 ps after detailed routing) and in sign-off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 738 s
   PASS  slack        36 of 36 items passed, 740 s
   figures: period_ns=0.833 setup_slack_ns=0.015931 hold_slack_ns=0.006986

The project's own checks found three faults: the utilization over the L (68.3%
placed, 72.1% routed, against 62% within 6 points), one spare flop resized to
SDFHx2 by repair (it drives only the next flop of its scan chain), and a global
spread of ``clk`` at SS of 69.3 ps against 60 ps. The spread came from five lane 1
sinks 12 ps behind the rest, behind a BUFx2 with a 70 ps slew in the tree.
The tree bound of 2.0 (8 ps) was tried at 5, 10, 12 and 15 ps on that netlist:

.. list-table::
   :header-rows: 1

   * - Bound
     - clk spread at SS
     - Setup, flow
     - Hold, flow
   * - 5 and 10 ps
     - 69.1 ps
     - +22.0 ps
     - +7.4 ps
   * - 12 and 15 ps
     - 57.0 ps
     - +8.4 ps
     - +5.4 ps

The spare flops are now kept from repair once the tree is built, where the
settings ask for it (``keep_spare_flops``).

Rate loader priority
--------------------

The loader then got its priority for 32x32 blocks, which changed the netlist
(116,341 cells). With a bound of 12 ps the spread was 72.7 ps, and with 8 ps the
tree was the same, so the bound is not the lever and 2.2 keeps 2.0's. Sign-off gave
setup +26.0 ps and hold +0.3 ps:

.. code-block:: text

   figures: period_ns=0.833 setup_slack_ns=0.025996 hold_slack_ns=0.000265

The worst hold path ran into the write data of lane 1's first coefficient buffer,
whose clock arrived 25 ps after the flops: its clock buffer stood at the SRAM's pin,
36.5 um from the leaf buffer whose input net drives it, so a small tree buffer drove
that wire. With the buffer beside the leaf (``sram_buffer_at_leaf``) the spread fell
to 65.4 ps, but the hold at FF after detailed routing stayed at +0.2 ps, where the
global route had +8.3 ps. Detailed routing takes about 8 ps from these long
write-data nets.

Hold repair after routing
-------------------------

A repair on the routed database (``v2_2/flow/hold_eco.tcl``) buffers the endpoints
under a margin with the extracted wires, legalizes only the new cells and routes
their nets again. The routed database before it stays as ``8_detail``.

.. list-table::
   :header-rows: 1

   * - Hold margin before the tree, after routing
     - Cells after routing
     - Hold buffers added after routing
     - Setup, hold (flow)
   * - 14 ps, 8 ps
     - 153,385
     - 2,209 (and 289 resized)
     - +11.4 ps, +8.2 ps
   * - 8 ps, 5 ps (kept)
     - 147,086
     - 1,552 (and 136 resized)
     - +10.2 ps, +6.6 ps

The kept layout has no router DRC, no antenna violation and no unrouted net after
the repair.

Left open
---------

The utilization over the L and the spread of ``clk`` stay outside the project's own
targets and are listed in ``signoff/own_pending``. The specification's starting
utilization of 62% sized the outline at RTL freeze, and 2.2 must keep that outline,
so its 3,840 next-rate flops raise it to 66.6%. Neither item is among the sign-off
command's limits, and the loops' local skew (at most 7.8 ps against 10 ps)
and the port registers' skew (at most 27.2 ps against 30 ps) hold.
