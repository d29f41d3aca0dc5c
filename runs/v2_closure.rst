Closure of the 2.0 layout
=========================

The first full route (commit e8e0251, ``runs/v2_place_first.rst``) met setup and hold
but missed three of the plan's own bars: ``clk``'s global skew at SS was 64.7 ps
against 60 ps, hold repair had put buffers on the template-to-rate loop, and the
spare cells came to 0.41% of the cells. Each step below was judged on a full route
in a build folder of its own, with the flow's timing, ``make v2_clock_tree`` and
``make v2_loop_slack``. Times are in ps at SS unless marked.

Clock tree
----------

The latest sinks of ``clk`` were the SRAMs: each hangs on a copy of its nearest leaf
buffer, which repair had resized down (to BUFx5 or BUFx6f), so the SRAMs were clocked
up to 7 ps after the latest flop. The copies are now BUFx12f cells kept from resizing.
The tree bound then moved the rest.

.. list-table::
   :header-rows: 1

   * - Tree
     - Global skew
     - Cost register spread, lane 0 / 1
     - Flow setup / hold after routing
   * - 1.0's bound of 25 ps, resized SRAM clock copies (first route)
     - 64.7
     - 9.8 / 8.8
     - +18.3 / +3.4
   * - Bound 15 ps, BUFx12f at the SRAMs
     - 56.2
     - 5.4 / 3.8
     - +16.4 / +3.0
   * - Bound 8 ps, BUFx12f at the SRAMs (taken)
     - 54.3
     - 5.7 / 4.5
     - +15.9 / +4.3
   * - The same with a hold margin of 8 ps and hold buffers kept off the loops (commit 479e543)
     - 57.0
     - 3.6 / 3.7
     - +10.9 / +7.1
   * - Bound 15 ps, sink clusters of 64
     - 62.0
     - 6.5 / 7.7
     - +28.5 / -1.1
   * - Bound 8 ps, then a tree repair judged by skew
     - 54.0
     - 5.4 / 3.9
     - +15.5 / -0.2
   * - Bound 15 ps, then a tree repair judged by slack
     - 56.7
     - 9.7 / 4.7
     - +23.9 / +0.8

The loop budget of the plan is the spread of each loop's registers, which bounds
every launch and capture pair, at 10 ps (1.0: 30 ps). With the 8 ps bound the
template and edge-cost registers of each lane spread by 5.3 to 6.2 ps at SS.

The loss that each loop's worst pairs take after common-path pessimism removal
(the figure that the design review quotes for 1.0's worst paths, 9.2 and 3.4 ps)
stayed between 11 and 21 ps in every tree above. Most of it is the 5% derate on the
two tree levels that the pairs do not share below the trellis clock gate, where
2,544 registers hang on 54 leaf buffers. It is reported beside the budget and not
judged. 1.0's own loop pairs lose up to 14.5 ps by the same measure.

Hold buffers on the loops
-------------------------

On the first route hold repair had buffered a template register's output, where
its next template slot needed delay, so the template-to-rate path behind it took
two BUFx2 cells (44.5 ps). After each hold repair the flow now moves every load of
such a chain that is no register pin back onto the loop register's own net, and
repairs hold again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold buffers on the 32 worst loop paths, SS
     - 4 on 2 paths
     - 0
   * - Worst template-to-rate slack
     - +38.6
     - +45.4
   * - Loads moved off hold chains (clock tree stage, global route stage)
     - none
     - 7, 136

Hold margin and spares
----------------------

A hold margin of 5 ps, as in 1.0, left +3.4 ps in the flow and +3.7 ps at sign-off
on the first route. The 2.0 flow repairs to 8 ps, which left +7.1 ps in the flow
and +6.2 ps at sign-off. The spare grid went from 20 to 17 um, from 73 clusters
(511 cells with ties, 0.41%) to 107 (749 cells, 0.56% of the routed cells).

Tried and left out
------------------

SLVT on every LVT cell of the 32 worst loop paths, the launch registers included,
swapped 556 cells in four rounds before the clock tree's repair. The worst loop
slack came out at +42.2 ps against +45.4 ps without it, and one hold buffer came
back onto a loop path, so the step was not kept. Synthesis at 833 ps had already
put SLVT on 485 of the 653 cells of those paths.

Result
------

The layout of commit 479e543 passed sign-off's slack and electrical groups (36 and
13 items) at +16.8 ps of setup and +6.2 ps of hold.
