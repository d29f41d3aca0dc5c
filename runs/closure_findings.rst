Closure findings on the frozen outline
======================================

These records close the findings on the two-lane layout ahead of the third whole
sign-off run (``runs/signoff_third_whole.rst``). Figures come from the layout that
``make finish views`` built at commit 6c17b4a, and the reports named with each.

Shift-mode hold across the clock change
---------------------------------------

The ``shift`` constraints dropped every hold check between ``clk`` and ``reg_clk``,
so chain 0's step from its last ``reg_clk`` flop through ``scan_lockup_0`` into its
first ``clk`` flop was timed in no mode (design review C-1). The interface
description now requires both clock ports in phase from one shift clock, and the
constraints keep setup and hold between the clocks.

With those checks in, 46 endpoints missed hold by up to 111 ps at FF, all of them
``reg_clk`` to ``clk``. Forty-five are the D pins of the handshake-held word in
``u_regs`` (``access_addr``, ``access_wdata``, ``access_write``), whose flops take
their scan input in shift, and one is the first stage of the request synchronizer,
which is not a scan flop. Each keeps setup and drops hold by endpoint.
``make shift_holds`` proves the scan enable held high at every excepted scan flop
under the mode's case analysis, and fails on the functional constraints (no endpoint
list) and on a copy with the enable held low (45 items).

The sign-off timing groups (``--only corners,parasitics,slack,clocks,electrical,
sdc,constrained,exceptions`` on the layout of 4c233ef) passed. From their
``sta.tsv`` for the lockup step:

.. code-block:: text

   shift/FF  slack min hold   4.896915  gen_lane[0].u_lane.u_traceback.slot[3][38]$_DFFE_PP_/SI  <- scan_lockup_0/Q
   shift/FF  slack min hold   0.014544  scan_lockup_0/D  <- u_reg_port.reg_rdata[1]$_DFF_P_/QN
   shift/SS  slack max setup  5.013314  gen_lane[0].u_lane.u_traceback.slot[3][38]$_DFFE_PP_/SI  <- scan_lockup_0/Q

The third whole run repeats these on the final layout.

Clock tree against a budget
---------------------------

The plan (section Clock tree) now gives 30 ps of local skew for the cost registers
of each lane's loop and for the template-to-rate pairs, and 30 ps between a port
register and its clock's mean arrival. ``make clock_tree`` runs one corner a session:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - FF
   * - ``clk`` insertion, global skew
     - 204.5 to 302.2 ps, 97.7 ps
     - 130.9 to 193.1 ps, 62.2 ps
   * - ``reg_clk`` insertion, global skew
     - 72.2 to 90.3 ps, 18.1 ps
     - 41.0 to 51.3 ps, 10.3 ps
   * - Lane 0 / lane 1 cost registers, arrival spread
     - 8.2 / 6.7 ps
     - 6.0 / 6.7 ps
   * - ``clk`` port registers, farthest from the mean
     - 27.9 ps
     - 13.1 ps
   * - ``reg_clk`` port registers, farthest from the mean
     - 9.1 ps
     - 5.5 ps

The arrival spread over a lane's 192 cost registers bounds the skew of every pair
on the ACS loop. The loop slack report gives each worst path's own pair. There the
capture clock arrives up to 40.1 ps before the launch clock with each side's OCV
derate, of which the timer gives back 22.7 to 30.6 ps of common-path pessimism, so
the skew that the paths see is at most 14.5 ps at SS and 8.8 ps at FF. Every local
figure is within budget, and the tree was left as it is. The global skew of
``clk`` at SS (97.7 ps) is within the flow's 100 ps limit but near it. It rose from
76.4 ps with the traceback's clock gates.

Starting utilization
--------------------

``make utilization`` sums every instance but fill over the L-shaped core of
39,340 um2 (the L inset by 1.08 um):

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Area, um2
     - Utilization
   * - Start of placement (scan flops, taps, macros)
     - 111,433
     - 24,402
     - 62.0%
   * - After placement and port buffers
     - 115,519
     - 24,907
     - 63.3%
   * - After routing
     - 125,471
     - 25,842
     - 65.7%

The plan (section Floorplan) sized the outline at RTL freeze from the first
two-lane synthesis, about 16,000 um2 of cells and 7,022 um2 of macros. With the scan
flops swapped in and the taps placed, the start of placement fills 62.0% of the L,
the specification's starting figure, and the tree, hold buffers and repair add 3.7
points by routing. The README's earlier 65.5% was the routed figure.

Vt share
--------

``make vt_mix_report`` counts the final netlist once: 19,311 of 119,879 cells are
SLVT (16.1%, against 32%). Counted are registers, logic, the 915 clock tree
buffers, the 83 clock gates and the lockup latch. The 5,584 taps and the 8 SRAM
macros are left out, and the final netlist holds no fillers. The figures of 15.8%
and 16.8% in earlier records came from earlier netlists. This one is the netlist of
the third whole run.

Clock gating
------------

``make clock_gating_report`` traced every register's clock back to its port. On the
layout of 4c233ef, 90.5% of the 21,189 registers were behind a gate, and both
traceback units had none (625 and 629 registers, the four-word buffer and the level
beat among them), although a traceback is busy for a fraction of each block. The
traceback now has four gates (block parameters, read address, word buffer, walk),
each open in every cycle in which its registers can load. The register bank (28%
gated) and the rate loader (71%) keep their ungated flops, which are counters,
handshake and status flops that change with traffic. The report on the final layout
is quoted in ``runs/signoff_third_whole.rst``.

The gates moved the global route: one edge at the notch's inner corner went over
its tracks (capacity 16, use 20) and six into the reserve. A soft placement blockage
of 8 x 12 um in that corner took it to none over and four into the reserve, with
setup +22.8 ps and hold +4.6 ps in the flow after detailed routing.

Groups not applicable
---------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Reason in the report
   * - ``antenna``
     - The kit has no antenna rules.
   * - ``frozen``
     - The configuration freezes nothing, since no ECO was made on a frozen database.
   * - ``levels``
     - No macro is a hardened block with a GDS and no netlist. The block is one flat level.
   * - ``rebuilt``
     - Applied from this round on: the LEF and both Liberty views are committed under ``views/``.
   * - ``faults``
     - Applied from this round on: twelve planted faults are listed.
