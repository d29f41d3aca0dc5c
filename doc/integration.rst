Bistort-DQE integration notes
=============================

Bistort-DQE (``bistort_dqe``) is one flat ASAP7 block that chooses the quantized
levels of each transform block with an eight-state trellis. It runs at 1.1 GHz
(909 ps) at SS, 0.63 V, 100 C. Its outline is an L, and the forward transform
block abuts it in the north-east notch. The ports' behaviour is specified in the
Bistort-DQE interface, and the floorplan and clocking in the Bistort-DQE block
plan.

Figures that name a run come from the third whole sign-off run, on the layout
built at commit 6c17b4a. The project overview, section Targets and results, names
the run that signs the block off.

Outline
-------

The die is a rectilinear L whose corners, in um from the block's origin, are
(0, 0), (231.984, 0), (231.984, 115.830), (115.992, 115.830), (115.992, 231.930)
and (0, 231.930), as the DIEAREA of the final DEF gives them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 231.984 x 231.930 um
   * - Notch (north-east)
     - 115.992 x 116.100 um, from (115.992, 115.830) to (231.984, 231.930)
   * - Core
     - The L inset by 1.08 um on every edge, 39,340 um2

Rows, taps and cells stay inside the core, while wires and supply straps can run
in the margin up to the die's edges.

Pins
----

The coefficient port faces the transform block across the notch's south side. The
level and summary ports leave by the west edge around the height of the notch,
and the clocks, resets, register port and scan ports leave by the south edge.
Every signal pin lies on a routing track and reaches exactly to its edge. The
supply pins are the M9 straps described under Power.

The tables below are generated from the final DEF by ``make pin_table``, and
their source names the DEF by its SHA-256. The committed tables come from the DEF
of the third whole sign-off run.

.. include:: pins.rst

Layers and the notch
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Preferred direction
     - Use in the block
   * - M1
     - vertical
     - Cell pins, VDD and VSS rails along the rows (0.018 um)
   * - M2
     - horizontal
     - Signals, rails along the rows (0.018 um)
   * - M3
     - vertical
     - Signals
   * - M4
     - horizontal
     - Signals and clocks, west edge pins, the SRAMs' supply bars
   * - M5
     - vertical
     - Signals and clocks, south and notch pins, supply straps 0.12 um wide and 0.072 um apart every 5.4 um
   * - M6
     - horizontal
     - Signals and clocks, supply straps 0.288 um wide and 0.096 um apart every 5.4 um
   * - M7
     - vertical
     - Signals and clocks, supply straps 0.544 um wide and 0.544 um apart every 10.8 um
   * - M8
     - horizontal
     - Supply only, straps 2.0 um wide and 1.0 um apart every 8 um
   * - M9
     - vertical
     - Supply only, straps 4.0 um wide and 1.0 um apart every 12.5 um, which are the supply pins

Signals are routed on M2 to M7 and clocks on M4 to M7. M7 is the highest layer
that carries a signal, and the block expects nothing of the chip on M8 and M9
above the L beyond the supply feed described under Power. Keep chip signals off
the L on M1 to M7.

No shape of the block lies in the notch. While the block is laid out, obstructions
on M1 to M9 close the notch to its router, standing 0.1 um off the notch's edges
(0.2 um on M5), and a band of M5 blockages 0.08 um deep runs under the notch's
south side, broken 0.08 um either side of each coefficient pin. These keep the
block's vias and line ends on M5 outside the wide-metal spacing of the edge. The
M9 straps under the notch stop 1 um short of it, at y = 114.830 um.

The transform block may use the whole notch on every layer. It meets the 131
coefficient pins on M5 at the notch's south side (y = 115.830 um), at the
positions in the pin table. The block's own wires come as close as 0.031 um to
the notch's edges (M3, measured on the final GDS of the third whole sign-off
run), so keep your shapes far enough inside the notch that the kit's spacing rules
hold across its edges, and run the chip's DRC across the boundary.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains. Its
supply pins are its M9 straps, 18 for each net, in pairs that straddle the lines
of a 12.5 um grid from x = 12.5 to 225 um, with ``VSS`` centred 2.5 um west of the
line and ``VDD`` 2.5 um east of it. The straps under the notch end at
y = 114.830 um, and those of the west arm run to y = 230.859 um.

The static IR analysis assumes a ``VDD`` bump every 50 um in each direction from
(25, 25) and a ``VSS`` bump on the same grid moved half a pitch each way, from
(50, 50). Each bump has a 16 um square pad, and only the pads that lie wholly
inside the L are counted. Every pad feeds its net at three points on the M9 strap
of that net under it, at the pad's centre height and 6 um above and below it.

.. list-table::
   :header-rows: 1

   * - Net
     - Pad centres (um)
     - Pads
     - Feed points on M9
   * - ``VDD``
     - x = 25, 75, 125, 175 at y = 25 and 75, and x = 25, 75 at y = 125 and 175
     - 12
     - 36, on the straps at x = 27.5, 77.5, 127.5 and 177.5 um
   * - ``VSS``
     - x = 50, 100, 150, 200 at y = 50 and 100, and x = 50, 100 at y = 150 and 200
     - 12
     - 36, on the straps at x = 47.5, 97.5, 147.5 and 197.5 um

With ideal supplies at these points, the worst static drop in the third whole
sign-off run was 1.80% on ``VDD`` (12.6 mV at the survivor SRAM of lane 0) and
1.80% on ``VSS`` (12.6 mV at the first coefficient SRAM of lane 1), against a limit
of 3% per rail. If your bumps or redistribution layer feed the block at other
sites or more sparsely, these figures do not hold, and the block's static IR
analysis must be run again with your feed points.

The block drew 70.4 mW in the third whole sign-off run, at TT in functional mode
over the testbench's workload run (24 blocks of 32x32 coefficients, ``clk`` at
909 ps). The SRAM macros account for 57.7 mW of this, taken from their typical
timing view, so the total is an estimate. The switching activity came from a
simulation without cell delays, so glitch power is not included.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 909 ps
     - 10 ns
     - Everything but the register port
   * - ``reg_clk``
     - 3,636 ps
     - 10 ns
     - The register port

In functional mode (``scan_en`` low) the two clocks are asynchronous, so you need
not align them or balance their trees against each other. Every path between them
passes the register port's four-phase handshake, with a two-flop synchronizer each
way and the address, write data and read data held in flops while the request or
acknowledge is high (the Bistort-DQE block plan, section Clocks and resets). The
constraints bound each such path by one ``clk`` period of data path delay (909 ps,
833 ps from 2.0) and drop its hold check.

In shift mode ``scan_en`` is high, and the tester drives ``clk`` and ``reg_clk`` in
phase from one 100 MHz tester clock (10 ns). Chain 0 starts on the ``reg_clk``
flops, so ``scan_in[0]`` is timed against ``reg_clk``, and passes the lockup latch
``scan_lockup_0`` into ``clk`` flops. The latch is clocked by ``reg_clk`` and is
transparent while it is low, so it holds the last ``reg_clk`` flop's old value for
half a shift period after the common rising edge. The first ``clk`` flop therefore
takes the right bit as long as the two clocks arrive within about 5 ns of each
other, less the latch's delay and the flop's setup and hold.

You must keep the rising edges of ``clk`` and ``reg_clk`` at the block's ports
within a quarter of the shift period (2.5 ns) of each other throughout shift, as
the Bistort-DQE interface, section Modes and test, requires. This leaves half of
the latch's margin to the block's own clock trees and to variation. The block's
own check is the shift-mode timing with both clocks in phase at its ports, which
the third whole sign-off run passed with +4.88 ns of setup slack at SS into the
lockup latch and +4.87 ns of hold slack at SS out of it (+4.90 ns at FF). The skew between the two ports is therefore not in that check, and
you must show it in the chip's timing.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 24 ``clk`` cycles
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles

Both resets are active low, and the block synchronizes each one to its clock on
assertion and on release. Both clocks must run during a reset. At power-up, assert
both and hold ``rst_n`` for at least 24 ``clk`` cycles. What each port does in
reset is given in the Bistort-DQE interface, section Resets.

Port timing
-----------

The constraints give the logic outside the block a share of each clock period as
input and output delays. They count from the mean clock arrival at the block's
registers rather than from the clock port, so they hold when your flops at the
other end are clocked at that arrival. In the third whole sign-off run the port
registers' clock arrived a mean 230 ps after the ``clk`` port and 81 ps after the
``reg_clk`` port at SS, all within 8 ps of their mean by sign-off's measure.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, max
     - Min
   * - ``coef_valid``, ``coef_head``, ``coef_data`` (in), ``coef_ready`` (out)
     - ``clk``
     - 360 ps
     - 0
   * - ``lvl_ready``, ``sum_ready`` (in), ``lvl_valid``, ``lvl_last``, ``lvl_data``, ``sum_valid``, ``sum_data`` (out)
     - ``clk``
     - 455 ps
     - 0
   * - ``rst_n``, ``scan_en``, ``scan_in[15:1]`` (in), ``scan_out`` (out)
     - ``clk``
     - 409 ps (45%), 375 ps in 2.0 and 2.1
     - 0
   * - ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``scan_in[0]`` (in), ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 1,636 ps (45%)
     - 0
   * - Every port in shift mode
     - Its clock above
     - 4,500 ps (45%)
     - 0

The coefficient port leaves the block the larger part of the period, and the
level and summary ports split it evenly. A minimum of 0 means that the block meets
hold at its inputs even when they change right at the clock edge, and asks no hold
time of your flops at its outputs beyond that edge.

The constraints assume that every input is driven by a ``BUFx4_ASAP7_75t_R`` and
that every output sees 5 fF. Drive the inputs at least as strongly and keep each
output's load within 5 fF, or time the ports again with your real drivers and
loads on the Liberty views. Every port meets a buffer inside the block, and every
output comes from a flop (``coef_ready``, ``lvl_valid``, ``sum_valid`` and
``reg_ack`` also pass one AND gate with their domain's reset flop).

SRAM macros
-----------

The block holds eight single-port SRAM macros of the kit, six ``fakeram_256x64``
(16.72 x 42 um) and two ``fakeram_256x128`` (16.72 x 84 um). The six of the two
lanes stand on the south edge, and the two rate tables form a column below the
notch's inner corner. The kit gives them a timing view at the typical corner only.
The constraints use it at every corner with a 10% derate in place of the 5% OCV
derate, so every path into or out of a macro is an estimate.
The kit has no layout of them either. The GDS holds each one as an empty cell, and
DRC and LVS see it only as its LEF pins and obstructions. Their power, most of the
block's, is likewise what the typical view states.

Hand-off views
--------------

Run ``make finish views`` from a clean checkout to build the views. ``build/`` is
not part of the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout (GDS, with the cells' layouts)
     - ``build/final/bistort_dqe.gds``
   * - Placed and routed DEF
     - ``build/final/9_final.def``
   * - Abstract (LEF)
     - ``build/views/bistort_dqe.lef``, committed as ``views/bistort_dqe.lef``
   * - Timing at SS (0.63 V, 100 C)
     - ``build/views/bistort_dqe_SS.lib``, committed as ``views/bistort_dqe_SS.lib``
   * - Timing at FF (0.77 V, 0 C)
     - ``build/views/bistort_dqe_FF.lib``, committed as ``views/bistort_dqe_FF.lib``
   * - Netlist without fillers
     - ``build/views/bistort_dqe.v``
   * - Parasitics
     - ``build/views/bistort_dqe.spef``
   * - Constraints, ``func``
     - ``build/views/bistort_dqe_func.sdc``
   * - Constraints, ``shift``
     - ``build/views/bistort_dqe_shift.sdc``

The constraints in ``build/views`` are written from the final layout with the port
budgets resolved against its clock arrival, so they can be read without the
project's files. The timing views are written from the functional constraints
without the inputs' driving cell, since a timing model would otherwise count the
clock port's driver into every arc. They cover functional mode only, so time
shift mode with the netlist, the parasitics and the ``shift`` constraints.

Release 1.1
-----------

Release 1.1 adds ``lane_off`` to CONTROL, ``lane_busy`` to STATUS and version 0x02
to ID (Bistort-DQE interface, sections Register port and Lane control). It is a
functional ECO on the 1.0 routed database, built by ``make eco`` into
``build/eco``, with the views under the same names as 1.0's in ``build/eco/views``
and ``build/eco/final``. The committed 1.1 views are ``views/bistort_dqe_1_1.lef``,
``views/bistort_dqe_1_1_SS.lib`` and ``views/bistort_dqe_1_1_FF.lib``.

What stays as in 1.0:

* Ports, pin shapes, pin order and layers, the outline and the notch. The pin table
  of 1.1 is equal to 1.0's below its generator line (``make eco_compare_views``).
* The supply pins and the power grid, clocks, resets, modes and scan ports. Each
  scan chain still runs from ``scan_in[i]`` to ``scan_out[i]``, but the new flops
  lengthen eight chains, which now hold 1,324 or 1,325 flops, so a chip-level scan
  test takes the lengths from ``build/eco/scan/chains.rpt``.
* The port budgets. In the Liberty views no table entry of a port moves by more than
  2.0 ps at SS (``coef_head``) or 0.7 ps at FF (``scan_in[15]``), from
  ``scripts/compare_liberty.py`` on the views built at commit 534e9de.

What changes for the chip:

* Software reads version 0x02 and can turn lanes off. Software written for 1.0 that
  sets CONTROL bits other than ``hold`` turns lanes off in 1.1.
* Every 1.0 cell keeps its place. The ECO adds 78 cells in free sites and routes
  137 nets again (sign-off's frozen figures), so the abstract's obstructions and the
  GDS differ from 1.0's inside the outline.
* Timing at the ports and inside the block, from the second whole run of the 1.1
  configuration: setup +28.6 ps at SS, hold +4.3 ps at FF, static IR drop 1.80%,
  power 70.4 mW at the workload, each within 0.2 ps or 0.1 mW of 1.0.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz speed grade of the 1.1 function: ``clk`` at 833 ps at SS,
0.63 V, 100 C, with the OCV and uncertainty of 1.0. It is laid out anew and built by
``make v2_finish v2_views`` into ``build/v2_0``. The committed 2.0 views are
``views/bistort_dqe_2_0.lef``, ``views/bistort_dqe_2_0_SS.lib`` and
``views/bistort_dqe_2_0_FF.lib``. The constraints of both modes are in
``v2_0/constraints``, and ``build/v2_0/views`` holds them resolved against the 2.0
clock tree.

What stays as in 1.1:

* Ports, pin shapes, pin order and layers, the outline and the notch. Sign-off's
  frozen group compares the 2.0 final DEF with the 1.1 one on ports, pins, pin order
  and outline, and the floorplan check compares every pin shape with 1.1's. The pin
  table below holds for 2.0 as well.
* The supply pins, the register map and its behaviour (ID reads 0x02), clocks,
  resets, modes and scan ports. The coefficient and result budgets stay at 360 and
  455 ps, while the 45% budgets of ``clk`` follow the period and are 375 ps at
  833 ps (section Port timing).

What changes for the chip:

* The timing models. The block has a new clock tree (insertion 229.6 to 286.6 ps at
  SS, 145.0 to 187.3 ps at FF, against 204.5 to 302.2 ps and 130.9 to 193.1 ps in
  1.0), so every arc of the Liberty views moves. Read the 2.0 views, built from the
  2.0 layout, for chip timing.
* Power at the workload: 77.8 mW at TT in functional mode over the testbench's
  workload run with ``clk`` at 833 ps (62.9 mW of it in the SRAM macros, 4.3 mW in
  the clock network), in the 2.0 recording run of the sign-off power group at
  commit af58aa9, against 70.4 mW for 1.1 at 909 ps. The workload takes 43.6 us at
  833 ps and 3.39 uJ.
* Static IR drop with the same bump points as 1.1 (section Power): 2.10% on
  ``VDD`` (14.7 mV) and 1.62% on ``VSS`` (11.3 mV) in the 2.0 release run of commit
  02a47e5 and again in the fresh-clone ``make signoff`` of commit 99d5a8f
  (``runs/release_2_0.rst``), against 1.80% each in 1.1 and the limit of 3%.
* The layout inside the outline. Each lane sits beside its own memories (the
  Bistort-DQE block plan, section Release 2.0), so the abstract's obstructions and
  the GDS differ from 1.1's.
* Spare cells. 107 clusters of spare cells stand on a 17 um grid over the whole
  core, each a NAND2x1, NOR2x1, INVx2, BUFx2, AO22x1 and SDFHx1 with a TIELOx1 that
  ties every input low. A later fix can be made in the metal layers alone by taking
  an input off the tie net. The spare flops are clocked by ``clk`` and stand in the
  scan chains, so every chain holds 1,332 flops in 2.0 (the lengths are in
  ``build/v2_0/scan/chains.rpt``). ``doc/spare_cells_2_0.rst`` lists every spare by
  name and place (``make v2_spare_cells``).

The 2.0 hand-off views are built from the 2.0 layout by ``make v2_finish v2_views
v2_handoff_reports`` from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout (GDS, with the cells' layouts)
     - ``build/v2_0/final/bistort_dqe.gds``
   * - Placed and routed DEF
     - ``build/v2_0/final/9_final.def``
   * - Abstract (LEF)
     - ``build/v2_0/views/bistort_dqe.lef``, committed as ``views/bistort_dqe_2_0.lef``
   * - Timing at SS (0.63 V, 100 C)
     - ``build/v2_0/views/bistort_dqe_SS.lib``, committed as ``views/bistort_dqe_2_0_SS.lib``
   * - Timing at FF (0.77 V, 0 C)
     - ``build/v2_0/views/bistort_dqe_FF.lib``, committed as ``views/bistort_dqe_2_0_FF.lib``
   * - Netlist without fillers
     - ``build/v2_0/views/bistort_dqe.v``
   * - Parasitics
     - ``build/v2_0/views/bistort_dqe.spef``
   * - Constraints, ``func`` and ``shift``
     - ``build/v2_0/views/bistort_dqe_func.sdc``, ``build/v2_0/views/bistort_dqe_shift.sdc``
   * - Vt mix and ACS loop slack
     - ``doc/reports/vt_mix_2_0.txt``, ``doc/reports/loop_slack_2_0.txt``

Each timing view is written in a session of its own with only its corner loaded,
from the functional constraints without the inputs' driving cell, as in 1.0.

The 2.0 Vt mix and ACS loop slack reports are committed as
``doc/reports/vt_mix_2_0.txt`` and ``doc/reports/loop_slack_2_0.txt``
(``make v2_handoff_reports``). SLVT is 20.3% of 127,984 cells, against 32%, and no
hold buffer sits on a loop path.

.. include:: reports/loop_slack_2_0.txt
   :literal:
   :start-after: Worst of each kind
   :end-before: Worst local skew

Release 2.1
-----------

Release 2.1 adds the ``stray`` flag (STATUS[2], write one to clear), the summary's
``lane`` field (bits 60:58, the lane in bit 58 at LANES = 2) and version 0x03 to ID
(Bistort-DQE interface, sections Register port and Level and summary output). It
is a metal-only ECO on the 2.0 layout at 833 ps, built by ``make v2_1_finish
v2_1_views`` into ``build/v2_1``. The committed 2.1 views are
``views/bistort_dqe_2_1.lef``, ``views/bistort_dqe_2_1_SS.lib`` and
``views/bistort_dqe_2_1_FF.lib``.

What stays as in 2.0:

* Every cell, fill included, in its place, and so every base layer. Sign-off's
  frozen group compares the 2.1 final DEF with the 2.0 one and finds no change in
  base layers, clock tree, ports, pins, pin order or outline (0 cells added,
  removed, resized or moved). The pin table and the outline above hold for 2.1.
* The supply pins and grid, clocks, resets, modes and scan ports. The scan chains
  keep 1,332 flops each, and the spare flop that now holds ``stray`` stays on its
  chain.
* Timing inside the block, power and supply: setup +16.8 ps at SS, hold +6.2 ps at
  FF, 77.76 mW at the workload and a static IR drop of 2.10% on ``VDD`` and 1.62% on
  ``VSS``, in the 2.1 release run of commit ca5ba85 (``runs/release_2_1.rst``), as in
  2.0.

What changes for the chip:

* Software reads version 0x03, can read and clear ``stray``, and finds the lane of
  each block in its summary. A STATUS write with bit 2 set clears the flag, so
  software that writes STATUS with arbitrary data clears it too.
* The masks. Only the metal and via layers M2 to M7 and V1 to V6 differ from 2.0,
  so twelve masks are made again and every base layer, M1 and V0 stay.
  ``make v2_1_masks`` compares the two GDS files layer by layer with an XOR and
  fails on any other layer. Its listing is ``doc/reports/masks_2_1.txt``.
* The timing models. The ECO routes 38 nets again (sign-off's frozen figure), two of
  which reach ports: ``coef_head`` and ``coef_valid`` gained loads and ``ready`` a new
  route. In the Liberty views the largest change of a table entry is 19.9 ps at SS
  and 14.1 ps at FF for ``coef_head``, 15.6 ps and 4.9 ps for ``coef_ready`` and at most
  3.4 ps and 2.6 ps for every other pin (``scripts/compare_liberty.py`` against the 2.0
  views). At FF two pins, ``sum_data[36]`` and ``sum_data[39]``, have tables on other
  axes and were not compared. Read the 2.1 views for chip timing.
* The spare cells. 15 of the 749 spares are in use. ``doc/spare_cells_2_1.rst`` marks
  them with the nets they drive (``make v2_1_spare_cells``), and ``v2_1/spares.tsv``
  gives the reason for each.

The 2.1 hand-off views are built from the ECO layout by ``make v2_1_finish v2_1_views
v2_1_handoff_reports`` from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout (GDS, with the cells' layouts)
     - ``build/v2_1/final/bistort_dqe.gds``
   * - Placed and routed DEF
     - ``build/v2_1/final/9_final.def``
   * - Abstract (LEF)
     - ``build/v2_1/views/bistort_dqe.lef``, committed as ``views/bistort_dqe_2_1.lef``
   * - Timing at SS (0.63 V, 100 C)
     - ``build/v2_1/views/bistort_dqe_SS.lib``, committed as ``views/bistort_dqe_2_1_SS.lib``
   * - Timing at FF (0.77 V, 0 C)
     - ``build/v2_1/views/bistort_dqe_FF.lib``, committed as ``views/bistort_dqe_2_1_FF.lib``
   * - Netlist without fillers
     - ``build/v2_1/views/bistort_dqe.v``
   * - Parasitics
     - ``build/v2_1/views/bistort_dqe.spef``
   * - Constraints, ``func`` and ``shift``
     - ``build/v2_1/views/bistort_dqe_func.sdc``, ``build/v2_1/views/bistort_dqe_shift.sdc``
   * - Vt mix, ACS loop slack and mask list
     - ``doc/reports/vt_mix_2_1.txt``, ``doc/reports/loop_slack_2_1.txt``, ``doc/reports/masks_2_1.txt``

The loop slack of 2.1 is within 0.5 ps of 2.0's on all 32 loop paths, and the Vt mix
holds the same cells as 2.0's (20.3% SLVT).

Release 2.2
-----------

Release 2.2 is the 2.1 function with two faults mended (Bistort-DQE interface,
sections Register port and Resets, and the block plan, section Change 2.2). After a
register-port reset, an access that was acknowledged before it and whose
``reg_req`` is still high no longer answers the next access, and every 32x32 block
meets its lane time at every lane count. ID reads version 0x04. The block is
synthesized again and laid out anew on the 2.0 floorplan, built by ``make
v2_2_finish v2_2_views`` into ``build/v2_2``. The committed 2.2 views are
``views/bistort_dqe_2_2.lef``, ``views/bistort_dqe_2_2_SS.lib`` and
``views/bistort_dqe_2_2_FF.lib``.

What stays as in 2.1:

* Ports, pin shapes, pin order and layers, the outline and the notch. Sign-off's
  frozen group compares the 2.2 final DEF with the 2.1 one on ports, pins, pin
  order and outline, and the floorplan check compares every pin shape with 2.0's.
  The pin table holds for 2.2 as well.
* The supply pins, clocks, resets, modes and scan ports, the register map, the
  summary layout and the port budgets of 2.0 and 2.1.

What changes for the chip:

* Every mask, since the layout is new. Each lane holds 1,920 more flops (the
  next-rate flops, 3,840 at two lanes), so the chains hold 1,569 and 1,570
  flops, and the core is fuller (73.0% of the L after routing, against 67.5% in 2.0 and 2.1).
* The timing models. The new clock tree has an insertion of 219.5 to 284.9 ps at
  SS and 143.7 to 188.5 ps at FF. Read the 2.2 views for chip timing.
* Software reads version 0x04. A requester may keep ``reg_req`` high after
  ``reg_ack`` for as long as it likes, also across a register-port reset.
* The spare cells are those of a new layout, 749 in 107 clusters as in 2.0, none in
  use. ``doc/spare_cells_2_2.rst`` lists them (``make v2_2_spare_cells``).

The 2.2 hand-off views are built from the 2.2 layout by ``make v2_2_finish v2_2_views
v2_2_handoff_reports`` from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout (GDS, with the cells' layouts)
     - ``build/v2_2/final/bistort_dqe.gds``
   * - Placed and routed DEF
     - ``build/v2_2/final/9_final.def``
   * - Abstract (LEF)
     - ``build/v2_2/views/bistort_dqe.lef``, committed as ``views/bistort_dqe_2_2.lef``
   * - Timing at SS (0.63 V, 100 C)
     - ``build/v2_2/views/bistort_dqe_SS.lib``, committed as ``views/bistort_dqe_2_2_SS.lib``
   * - Timing at FF (0.77 V, 0 C)
     - ``build/v2_2/views/bistort_dqe_FF.lib``, committed as ``views/bistort_dqe_2_2_FF.lib``
   * - Netlist without fillers
     - ``build/v2_2/views/bistort_dqe.v``
   * - Parasitics
     - ``build/v2_2/views/bistort_dqe.spef``
   * - Constraints, ``func`` and ``shift``
     - ``build/v2_2/views/bistort_dqe_func.sdc``, ``build/v2_2/views/bistort_dqe_shift.sdc``
   * - Vt mix and ACS loop slack
     - ``doc/reports/vt_mix_2_2.txt``, ``doc/reports/loop_slack_2_2.txt``

The views' first line names the 2.0 script that writes them, since 2.2 is laid out
by the 2.0 scripts. SLVT is 18.5% of 141,551 cells, against 32%.

Reports
-------

The final Vt mix, the ACS loop slack and the clock gating reports of the signed-off
layout are committed in ``doc/reports/`` as ``make handoff_reports`` copied them from
``build/reports/``. Each names its generator and input at its top. The SLVT share is
16.1% of 119,879 cells, against 32% (taps and SRAM macros left out). Every loop path
meets timing at SS and FF without an exception, and 96.3% of the registers are behind
a clock gate.

.. include:: reports/vt_mix.txt
   :literal:
   :end-line: 15

The loop slack report's worst path of each kind:

.. include:: reports/loop_slack.txt
   :literal:
   :start-after: Worst of each kind
   :end-before: Worst local skew

Each of these paths is given in full in ``doc/reports/loop_slack.txt``.

Known limits
------------

* The third whole sign-off run printed SIGNOFF PASS for 1.0, and the second whole
  run of the 1.1 configuration for 1.1. The project overview, sections Release 1.0
  and Release 1.1, gives the release runs.
* The SRAM macros have typical timing only and no layout (section SRAM macros).
* The abstract gives the block as a 231.984 x 231.930 um macro, since a LEF size is
  a rectangle. Its obstructions are cut back to the L (``scripts/trim_abstract.py``
  in ``make views``), so the notch is free on every layer.
* The clamp of the start and skip candidates has faults that no result can show,
  which only the RTL's assertions and the model's bound checks cover. Three mutants
  survive within the bars in 1.0 and one in 1.1 (the project overview, section
  Release 1.1). Neither affects integration.
