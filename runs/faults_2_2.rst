Release 2.2 faults: register port and lane time
===============================================

Two faults of the 2.1 RTL were seen at the block's ports in simulation, and each has
a test in the 2.2 bench (``v2_2/tb.patch``) that fails on the 2.1 RTL and passes on
the 2.2 RTL. The 2.1 runs used a copy of the 2.2 bench with the ID version set back
to 0x03, built in a scratch folder and not committed.

Register port after a register-port reset
-----------------------------------------

An access acknowledged just before a register-port reset, whose ``reg_req`` stayed
high through it, was started again after the reset. Its acknowledge came back after
the requester had lowered ``reg_req`` and answered the next request: the next write
was never performed and the next read returned the repeated access's data. The
cause was that the port forwarded any ``reg_req`` still high after the reset and set
``reg_ack`` on the core's acknowledge whether or not ``reg_req`` was still high.

The test runs at the end of ``+test=reset_reg``: a CONTROL write, a RATE write, a
STATUS read or an ID read is held through a reset of four ``reg_clk`` cycles, its
``reg_req`` falls 0 to 9 cycles after the release, and a read or a write follows, 80
cases in all.

.. code-block:: text

   2.1:  ERROR CONTROL write held through a reset, reg_req lowered 4 cycles after the release, then a  read: next read gives 00000100 from 000, expected d9e00203
         ERROR reg_ack rose while reg_req was low (last request write to 001)
   2.2:  BENCH PASS

.. list-table::
   :header-rows: 1

   * - RTL
     - Cases answered wrongly
     - ``reg_ack`` rising while ``reg_req`` is low
   * - 2.1
     - 27 of 80 (CONTROL write 6, RATE write 9, STATUS read 6, ID read 6)
     - 22
   * - 2.2
     - 0 of 80
     - 0

The cases lowered 0 to 3 cycles after the release pass on both, since the port
ignores ``reg_req`` in those cycles. The mend (``dropped`` in the register port)
withholds ``reg_ack`` from an access whose request fell while it crossed.

Lane time at five lanes
-----------------------

A 32x32 block that followed a small block on its lane waited for its rates: the
lane asked for them only when the small block's pass ended, and the one rate loader
served the other lanes' loads first, about 34 cycles each. ``+test=lane_time``
builds mixes of twelve rounds (now and then a 4x4, 8x8 or 16x16 block, one 32x32
block, then 0 to 19 4x4 blocks) with the input always offered and the outputs
always ready, and measures each 32x32 block from the later of its last coefficient
beat and the summary of the lane's previous block to its own summary, leaving out
blocks whose output waited for an earlier block. ``make v2_2_lane_time`` builds the
bench at five lanes and runs seeds 1 to 3 of 12 mixes each.

.. list-table::
   :header-rows: 1

   * - Lanes
     - 2.1, worst of seeds 1, 2 and 3
     - 2.2, worst
   * - 5
     - 1,424, 1,452 and 1,433 cycles (13 blocks over 1,400)
     - 1,316 (102 to 111 blocks measured a seed)
   * - 4
     - not run
     - 1,316
   * - 2
     - 1,352
     - 1,316

On 2.1 every block over 1,400 came after a smaller block on its lane. 1,316 cycles
is the time of a 32x32 block on an idle lane, so in 2.2 no measured block waited for
its rates. The mend gives each lane next-rate flops, filled as soon as the next
block's header is accepted, and serves the loads of 32x32 blocks first.

What these tests leave out: one ``reg_clk`` phase for each run, one reset length
(the least) and following accesses of only RATE and ID; the lane-time mixes use
rate classes 0 and 4 at one clock period, their blocks are checked for consistency
but not against the reference model, and three lanes were not run. About a quarter
of the 32x32 blocks at five lanes are left out because their output waited for an
earlier block.
