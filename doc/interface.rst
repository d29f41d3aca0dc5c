Bistort-DQE interface
=====================

This document specifies what is seen at the ports and registers of ``bistort_dqe``
in releases 1.0, 1.1, 2.0, 2.1 and 2.2. It is complete enough to verify the block from.
The function that turns coefficients into levels is defined in the Bistort-DQE block
plan.

Release 1.1 lets you turn individual lanes off for dispatch and shows which lanes still
hold blocks. Release 2.0 is the 1.1 function at 1.2 GHz. Release 2.1 adds a flag for
dropped stray beats and reports in each summary the lane that coded the block.
Release 2.2 is the 2.1 function with two faults mended: an access repeated after a
register-port reset no longer answers the next access, and a 32x32 block meets its
lane time at every lane count. Ports are the same in every release, and the
registers and the summary differ only as listed in Register port. Text that names no
release applies to all of them, text that names 1.1 applies to 2.0, 2.1 and 2.2 too,
and text that names 2.1 applies to 2.2 too.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz (1.2 GHz from 2.0)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``coef_valid``
     - in
     - 1
     - ``clk``
     - Coefficient beat valid
   * - ``coef_ready``
     - out
     - 1
     - ``clk``
     - Coefficient beat accepted
   * - ``coef_head``
     - in
     - 1
     - ``clk``
     - Beat is a block header
   * - ``coef_data``
     - in
     - 128
     - ``clk``
     - Header fields, or eight coefficients
   * - ``lvl_valid``
     - out
     - 1
     - ``clk``
     - Level beat valid
   * - ``lvl_ready``
     - in
     - 1
     - ``clk``
     - Level beat taken
   * - ``lvl_last``
     - out
     - 1
     - ``clk``
     - Last level beat of a block
   * - ``lvl_data``
     - out
     - 64
     - ``clk``
     - Four signed 16-bit levels
   * - ``sum_valid``
     - out
     - 1
     - ``clk``
     - Summary valid
   * - ``sum_ready``
     - in
     - 1
     - ``clk``
     - Summary taken
   * - ``sum_data``
     - out
     - 64
     - ``clk``
     - Block summary
   * - ``reg_clk``
     - in
     - 1
     -
     - Register-port clock, 275 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

A transfer on a valid/ready port happens at a rising edge of ``clk`` where both are
high. Once raised, ``lvl_valid`` and ``sum_valid`` stay high with their data unchanged
until the transfer, except in a core reset. Every output is driven from a flop,
except that ``coef_ready``, ``lvl_valid``, ``sum_valid`` and ``reg_ack`` also pass one AND
gate with their domain's reset flop.

Coefficient input
-----------------

A block is one header beat (``coef_head`` = 1) followed by N/8 coefficient beats.
Coefficient beat ``j`` carries the coefficients of raster indices ``8j`` to ``8j+7``,
coefficient ``8j+i`` in bits ``16i+15:16i`` as a signed 16-bit value. The value of
``coef_head`` on a coefficient beat is ignored. A beat with ``coef_head`` = 0 where a
header is expected is accepted and dropped. In release 2.1 such a drop sets
``stray`` (STATUS[2]) in the cycle after the transfer.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``size``
     - Block width W = 4 << ``size`` (4, 8, 16, 32)
   * - 4:2
     - ``rate_class``
     - Rate class, 0 to 7
   * - 16:5
     - ``step``
     - Quantizer step, 12-bit unsigned
   * - 32:17
     - ``scale``
     - Base-level scale, 16-bit unsigned
   * - 44:33
     - ``lambda``
     - Rate multiplier, 12-bit unsigned
   * - 60:45
     - ``tag``
     - Returned in the summary
   * - 127:61
     -
     - Ignored

A header is accepted when a lane that is on has a free coefficient buffer, the
``hold`` bit of CONTROL is 0 and no rate-table access is waiting. ``coef_ready``
rises within two cycles once these conditions hold. The lane that took a block
counts as free only from the third cycle after its last beat, so where no other lane
can take the next header, ``coef_ready`` rises five cycles after that beat. Where a
header is expected, ``coef_ready`` waits for these conditions whatever ``coef_head``
is, so a stray beat is dropped only when a header could have been accepted. Dispatch
takes lanes in round-robin order and passes over a lane that is off or has no free
buffer. It writes 64 bits a cycle, so ``coef_ready`` is low in the cycle after each
coefficient beat that it takes. The source may lower ``coef_valid``, or change the
beat, before it is transferred. In release 1.0 every lane is on.

Level and summary output
------------------------

Blocks leave in the order their headers were accepted. A block sends N/4 level
beats. Beat ``j`` carries the levels of scan positions ``4j`` to ``4j+3``, position
``4j+i`` in bits ``16i+15:16i`` as a signed 16-bit value. ``lvl_last`` is high on the
last beat. The block's summary is offered after its last level beat has been
transferred, and the next block's first level beat after the summary has been
transferred.

.. list-table:: Summary beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - The header's tag
   * - 25:16
     - ``last``
     - Scan position of the last nonzero level, 0 for an empty block
   * - 26
     - ``empty``
     - Every level is zero
   * - 33:27
     - ``coded_groups``
     - Number of coded 4x4 groups, 0 for an empty block
   * - 57:34
     - ``cost``
     - Cost of the chosen levels modulo 2^24
   * - 60:58
     - ``lane`` (2.1)
     - Lane that coded the block, in the low clog2(LANES) bits, the bits above zero. Zero before 2.1
   * - 63:61
     -
     - Zero

A group is coded exactly when it holds a nonzero level. Group 0 (positions 0 to 15)
is coded by inference in every block that is not empty, and counts as coded. The
group holding the last position is coded by inference too, and holds a nonzero
level. The decoder infers both, so their flags are never sent.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and holds them until
``reg_ack`` is high. It then lowers ``reg_req``, and the block lowers ``reg_ack``. The
requester raises the next ``reg_req`` only after it has seen ``reg_ack`` low. In 2.2
``reg_ack`` rises only while ``reg_req`` is high, and only for the access that the
request asked for. ``reg_rdata``
is valid while ``reg_ack`` is high after a read. An access takes about four
``reg_clk`` cycles plus the core access, which can wait as described below.

The core performs a read and a write of a register other than RATE the same number
of ``clk`` cycles after the request reaches it, so two accesses started at the same
phase of ``reg_clk`` are performed in the same ``clk`` cycle. ``reg_ack`` rises two to
four ``reg_clk`` cycles after the core performs the access.

.. list-table:: Registers (32-bit, word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0xD9E0_0n01 (1.0), 0xD9E0_0n02 (1.1, 2.0), 0xD9E0_0n03 (2.1), 0xD9E0_0n04 (2.2)
     - [31:16] 0xD9E0, [11:8] LANES (n), [7:0] version
   * - 0x001
     - CONTROL
     - RW
     - 0
     - [0] ``hold``, [8+l] ``lane_off[l]`` (1.1). Other bits read 0
   * - 0x002
     - STATUS
     - RO, [2] RW1C (2.1)
     - 0x0000_0001
     - [0] ``idle``, [1] ``rate_busy``, [2] ``stray`` (2.1), [15:8] blocks in flight, [16+l] ``lane_busy[l]`` (1.1). Other bits read 0
   * - 0x003
     - BLOCKS_IN
     - RO
     - 0
     - Headers accepted, modulo 2^32
   * - 0x004
     - BLOCKS_OUT
     - RO
     - 0
     - Summaries transferred, modulo 2^32
   * - 0x400 to 0x7FF
     - RATE
     - RW
     - not reset
     - Rate tables. Address bit 9 selects the table, bits 8:1 the 64-bit word, bit 0 the half (0 for bits 31:0)

Other addresses read 0 and ignore writes. A write to a RATE half leaves the other
half of the word unchanged.

Rate class ``c`` uses table ``c >> 2``, words ``(c & 3) * 64`` to ``(c & 3) * 64 + 63``. Entry
``e`` of the class is in word ``e >> 2`` of that range, bits ``16(e&3)+11:16(e&3)``.
Bits ``16(e&3)+15:16(e&3)+12`` are stored but not used. The entry numbers are
defined in the plan (Rates).

.. list-table:: CONTROL and STATUS fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - CONTROL
     - 0
     - ``hold``
     - RW
     - 0
     - No header is accepted while it is 1. A header can still be accepted in the cycle after the write that sets it takes effect in the core
   * - CONTROL
     - 8+l, l < LANES
     - ``lane_off[l]``
     - RW
     - 0
     - Dispatch gives lane l no new block while it is 1
   * - STATUS
     - 0
     - ``idle``
     - RO
     - 1
     - No block in flight
   * - STATUS
     - 1
     - ``rate_busy``
     - RO
     - 0
     - An accepted block awaits or undergoes its rate load, so a rate-table access would wait
   * - STATUS
     - 2
     - ``stray`` (2.1)
     - RW1C
     - 0
     - A beat with ``coef_head`` = 0 was dropped where a header was expected. Writing STATUS with bit 2 set clears it. A drop in the cycle of a clearing write leaves it set. A core reset clears it, a register-port reset alone leaves it
   * - STATUS
     - 15:8
     - in flight
     - RO
     - 0
     - Headers accepted whose summary has not yet been transferred
   * - STATUS
     - 16+l, l < LANES
     - ``lane_busy[l]``
     - RO
     - 0
     - Lane l holds a block that was accepted and whose summary has not been transferred

.. list-table:: Register and summary bits that differ between releases
   :header-rows: 1

   * - Register
     - Bits
     - Release 1.0
     - Release 1.1 and 2.0
     - Release 2.1 and 2.2
   * - ID
     - 7:0
     - Version 0x01
     - Version 0x02
     - Version 0x03 (2.1), 0x04 (2.2)
   * - CONTROL
     - 8+l, l < LANES
     - Read 0, writes ignored
     - ``lane_off[l]``
     - ``lane_off[l]``
   * - STATUS
     - 2
     - Read 0, writes ignored
     - Read 0, writes ignored
     - ``stray``, write 1 to clear
   * - STATUS
     - 16+l, l < LANES
     - Read 0
     - ``lane_busy[l]``
     - ``lane_busy[l]``
   * - Summary
     - 60:58
     - Zero
     - Zero
     - ``lane``

At LANES = 2, ID reads 0xD9E0_0201 in 1.0, 0xD9E0_0202 in 1.1 and 2.0,
0xD9E0_0203 in 2.1 and 0xD9E0_0204 in 2.2, ``lane_off`` is CONTROL[9:8], ``lane_busy`` is STATUS[17:16] and
``lane`` is summary bit 58, with bits 60:59 zero. Software written for 1.0 that sets
CONTROL bits other than ``hold`` turns lanes off in 1.1. Software that writes STATUS
with bit 2 set clears ``stray`` in 2.1.

Lane control
------------

In release 1.1 each lane can be turned off for dispatch. While ``lane_off[l]`` is 1,
dispatch gives lane l no new block and passes over it as it passes over a full
lane. A block that the lane already holds runs to the end, and blocks still leave
in the order their headers were accepted. With every lane off no header is
accepted. ``hold`` and ``lane_off`` act independently. One CONTROL write sets both,
so write the ``hold`` value you want together with the lane bits.

No header accepted after ``reg_ack`` of a CONTROL write has risen, and before the
next core reset or a later CONTROL write that turns the lane on again, goes to a
lane that the write turned off. In release 2.1 the summary's ``lane`` field shows
this at the ports. A lane that is turned on again takes blocks from the next choice
of dispatch on. To empty a lane, set its
``lane_off`` bit, wait for ``reg_ack`` and read STATUS until ``lane_busy[l]`` is 0.
The lane then stays empty until it is turned on again.

A core reset clears CONTROL and ``lane_busy``, so every lane is on after it. A
register-port reset alone leaves both. You must write CONTROL again after each core
reset while the coefficient source is held off, because the first header after a
core reset can go to any lane, and a CONTROL write acknowledged while a core reset
begins may be lost with it.

``lane_busy[l]`` is 1 from the second cycle after a header for lane l is accepted
until the second cycle after the summary of the last block that the lane holds is
transferred. The in-flight count, ``idle``, BLOCKS_IN and BLOCKS_OUT change in the
same cycles. A lane holds each of its blocks in one of these places, one block to
a place:

* each of its two coefficient buffers, while the block is written, waits or runs
  its forward pass
* the hand-off to the traceback, once the forward pass has ended
* the traceback
* the output merge, where the summary waits to be transferred

A lane therefore holds at most five blocks, and only the lane at the head of the
output order can hold the fifth.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A RATE read or write while an accepted block awaits or undergoes its rate load
     - The access waits (no ``reg_ack``) until no accepted block awaits its rate load. While it waits, no header is accepted, so it cannot wait forever. Each accepted block therefore uses the tables that were in force when its header was accepted
   * - The rate loader and a RATE access on the table memory
     - The loader has the memory. The access is made in a cycle the loader does not use
   * - A CONTROL write of ``hold`` and a header in the same cycle or the cycles around it
     - A header can be accepted before the write takes effect in the core, or in the cycle after. No header is accepted after ``reg_ack`` has risen
   * - A STATUS, BLOCKS_IN or BLOCKS_OUT read and a block event in the same cycle
     - The read returns the value before or after the event. The order is free
   * - Dispatch and a lane on one coefficient buffer
     - Never meet. Dispatch writes only a free buffer, and a buffer is freed when the lane's forward pass over it ends
   * - Traceback and forward pass on one survivor memory
     - Never meet. A lane starts a forward pass after the traceback of its previous block has read the memory
   * - Two lanes with finished blocks
     - Output follows the order of header acceptance
   * - A CONTROL write of ``lane_off`` and a header in the same cycle or the cycles around it (1.1)
     - A header accepted before the write takes effect in the core, or in the cycle after, may go to a lane that the write turns off, into a free buffer. No header accepted after ``reg_ack`` has risen goes to such a lane
   * - A CONTROL write of ``lane_off`` and a full lane (1.1)
     - An off lane is passed over like a full one. A full lane that is turned off keeps its blocks and finishes them
   * - A CONTROL write and a core reset (1.1)
     - The write may be lost. After the reset CONTROL reads 0, every lane is on and ``lane_busy`` reads 0
   * - A drop of a stray beat and a STATUS write with bit 2 set in the same cycle (2.1)
     - ``stray`` stays set, so no drop is lost
   * - A STATUS write with bit 2 set cut off by a register-port reset (2.1)
     - The write is performed again after the reset, as every access is, and the second clear also clears ``stray`` if a drop set it in between. This is the one access that is not safe to repeat. To see every drop, read STATUS again after a register-port reset that may have cut off a clear
   * - Every lane off with blocks in flight (1.1)
     - The blocks in flight finish and their summaries leave in order. No header is accepted. Each ``lane_busy`` bit falls as its lane drains, and ``idle`` rises after the last summary has been transferred

Resets
------

Each clock domain has its own active-low reset. Both are synchronized to their
clock on assertion and on release, so no flop changes inside a setup window
because of a reset. In each domain the synchronized reset first closes the
handshake outputs, and one cycle later resets the logic and forces every clock
gate of the domain open. On release both end together. Both clocks must run
during a reset. Outside a reset either clock may stop. The other domain then waits
at the register port's handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 24 ``clk`` cycles
     - ``coef_ready``, ``lvl_valid`` and ``sum_valid`` are low from the second ``clk`` edge after ``rst_n`` falls until the second edge after it rises. Every block in flight is lost: nothing more of it is sent, and a block whose header or coefficients were being sent must be sent again whole, header first. Registers and counters return to their reset values. Rate tables keep their contents. A register access not yet acknowledged gets ``reg_ack`` only after the reset, and is performed then (a second time if the reset cut it off after it was performed). An acknowledged access is unaffected
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles
     - ``reg_ack`` is low from the second ``reg_clk`` edge after ``reg_rst_n`` falls, and ``reg_req`` is ignored until the second edge after it rises. An access cut off by the reset is performed after it if ``reg_req`` is still high, so it can be performed twice (a write leaves the same result, except that a second STATUS clear in 2.1 also clears a drop that came in between). This includes an access whose ``reg_ack`` rose before the reset and whose ``reg_req`` is still high when the reset ends. In 2.2 such an access is performed, and if ``reg_req`` falls before the core has performed it, it gets no ``reg_ack``. A request raised after that waits until the repeated access has been performed and its acknowledge has crossed back, at most one access time more, and is then performed and acknowledged for itself. In 2.1 and earlier the repeated access's ``reg_ack`` answers the next request, whose write is then lost and whose read returns the repeated access's data, so with those releases a requester that has seen ``reg_ack`` must lower ``reg_req`` before a register-port reset can end. A requester that lowered ``reg_req`` during the reset must repeat an access whose ``reg_ack`` it did not see. The core keeps running
   * - Both
     - Both lengths
     - Each as above. An access is never acknowledged until both resets have ended

The minimum lengths hold for ``clk`` at most 1.2 GHz and ``reg_clk`` at most 275 MHz.
The core reset's 24 ``clk`` cycles cover two crossings, which take about six
``reg_clk`` cycles. With a slower ``reg_clk``, ``rst_n`` must also last six ``reg_clk``
cycles. An acknowledge cut short by the reset has crossed to ``reg_clk`` and its
read data has been taken before the access is performed again. When both resets
start together, as at power-up, the register port has cleared its request and the
core's synchronizer has seen it cleared before the core logic leaves reset, so no
access starts from the power-up state.

Each port is closed within the window that the table gives, which starts at the
second edge of its clock after the reset falls, and the logic behind it is reset
one cycle later. No port therefore accepts a transfer while that logic is in reset.
During a core reset ``reg_ack`` can rise only for an access that the core performed
before the reset began.

Modes and test
--------------

In functional mode ``scan_en`` is 0. In scan shift mode (``scan_en`` = 1) the flops form
16 chains from ``scan_in[i]`` to ``scan_out[i]``, and every clock gate is open. The tester
must drive ``clk`` and ``reg_clk`` in phase from one 100 MHz shift clock. Chain 0 starts
with the ``reg_clk`` flops and passes a lockup latch, transparent while ``reg_clk`` is low,
into its ``clk`` flops, so the two clock ports may differ by up to a quarter of the shift
period (2.5 ns) at the block's edge and the chain still shifts one bit a cycle. The
``shift`` constraints time this step with its setup and hold checks. Chains are inserted in the layout. In the RTL ``scan_out`` is 0. After stitching,
``scan_out`` shows the last flop of each chain, and in functional mode its value has
no meaning.
