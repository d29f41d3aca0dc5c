Bistort-DQE block plan
======================

Bistort-DQE chooses the quantized levels of one transform block at a time with an
eight-state dependent-quantization trellis. It takes blocks of 4x4, 8x8, 16x16 or
32x32 signed 16-bit coefficients, runs a forward pass over each block in reverse
scan order with one scan position a cycle, follows the best path back, and sends
the levels and a block summary. It is one flat block, top module ``bistort_dqe``,
on ASAP7, closed at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C with 5% OCV.

The port-level behaviour, the header and summary layouts and the register map are
in the interface document (Bistort-DQE interface). This document defines the
function bit for bit, derives the word widths, and gives the floorplan and clocking.
The reference model in ``model/`` implements this document and is the arbiter of
every bit that the block sends.

Units
-----

The parameter ``LANES`` sets the number of trellis lanes. Each lane owns two
coefficient buffers (ping-pong), one survivor memory, a last-position and
zero-group search unit and a traceback unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Job
   * - Coefficient input and dispatch
     - ``dqe_dispatch``
     - 1
     - Header decode, round-robin lane choice, 64-bit writes into a free coefficient buffer
   * - Trellis lane
     - ``dqe_lane``
     - LANES
     - Coefficient fetch, candidate levels and distortion (F stages), per-state templates, rate select, add-compare-select, survivor write
   * - Last-position and zero-group search
     - ``dqe_last_search``
     - LANES
     - Zero-run sums, last-position rates, start and group-skip candidate costs with their clamp, empty-block cost
   * - Traceback
     - ``dqe_traceback``
     - LANES
     - Reads the survivor memory and rebuilds the levels, four a cycle
   * - Rate loader
     - ``dqe_rate_load``
     - 1
     - Reads a block's rate class from the rate tables, scales by lambda, loads a lane's rate flops
   * - Output merge
     - ``dqe_out_merge``
     - 1
     - Level beats and one summary beat a block, in arrival order
   * - Register port and bank
     - ``dqe_reg_port``, ``dqe_regs``
     - 1
     - Four-phase port on ``reg_clk``, register bank and rate-table access on ``clk``
   * - Wrappers
     - ``dqe_sram_256x64``, ``dqe_sram_256x128``, ``dqe_clock_gate``, ``dqe_sync``, ``dqe_reset_sync``
     -
     - Every SRAM, clock gate and synchronizer is instantiated through these

Memories
--------

All memories are single-port kit macros: ``fakeram_256x64`` (16.72 x 42 um) and
``fakeram_256x128`` (16.72 x 84 um). Read data is valid in the cycle after the read
and is registered there. The kit's simulation view ORs write data into the old word,
so every simulation, netlists included, uses the project's own overwrite model of
both macros (``tests/models/``).

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Contents
   * - Coefficient buffers
     - 256x64
     - 2 x LANES
     - One block, raster order, four coefficients a word (coefficient ``4w+i`` in bits ``16i+15:16i`` of word ``w``)
   * - Survivor memory
     - 256x128
     - LANES
     - Four survivor records a word, record of position ``n`` in word ``n>>2``, bits ``32(n&3)+31:32(n&3)``
   * - Rate tables
     - 256x64
     - 2
     - Rate entries of the eight rate classes, written through the register port

The macro count is 3 x LANES + 2, which is 14 at four lanes.

Block geometry and scan
-----------------------

A block is W x W coefficients with W = 4 << ``size`` (``size`` from the header).
N = W x W. A coefficient's raster index is ``y*W + x``. The block is divided into
4x4 groups, G = W/4 groups a row. Groups are numbered in raster order
(``g = (y>>2)*G + (x>>2)``) and positions within a group in raster order
(``p = (y&3)*4 + (x&3)``). The scan position is ``n = 16*g + p``, so group ``g`` holds
positions ``16g`` to ``16g+15``. The forward pass visits n = N-1 down to 0.

The neighbors of position (x, y) are (x+1, y), (x+2, y), (x, y+1), (x, y+2) and
(x+1, y+1), where they lie inside the block. Every neighbor has a larger scan
position than the position itself, so on any path its level is already decided
when the position is visited. The largest scan distance to a neighbor is
16(G+1) - 15, which is 129 at W = 32 ((3, 3) in a group to (0, 0) of the group
diagonally below and right).

Trellis states and quantizers
-----------------------------

A path is in one of eight states. The state before the first coded position is 0.
After a level of parity ``p`` (``p = |k| & 1``) is coded in state ``s``, the next
state is ``next(s, p) = ((s << 1) | p) & 7``. Every state therefore has exactly two
predecessors, ``t >> 1`` (predecessor 0) and ``(t >> 1) | 4`` (predecessor 1), and the
edge into ``t`` has parity ``t & 1``. The table is the binary de Bruijn graph of order
three, so every state reaches every state in exactly three steps (k = 3, computed
from the table by the model).

State ``s`` codes its position with quantizer ``q(s) = s >> 2``. The reconstruction
index of level ``k >= 0`` is ``r = 2k`` in quantizer 0, and ``r = 2k - 1`` for ``k >= 1``
(``r = 0`` for ``k = 0``) in quantizer 1. The reconstructed magnitude is ``r * step``.

Candidate levels
----------------

For a coefficient c (signed 16-bit), ``a = |c|`` (0 to 32,768) and the sign is
``c < 0``. The base level is ``b = min((a * scale) >> 16, 4095)`` with the header's
16-bit ``scale``. The candidates do not depend on the path:

* odd candidate ``k1``: ``b`` if ``b`` is odd, else ``b + 1``
* even candidate ``k0``: ``b`` if ``b`` is even, else ``b + 1``, replaced by 2 when it is 0
* zero

A level sent is ``k`` with the coefficient's sign (``-k`` when ``c < 0``), as a signed
16-bit value. ``k`` is at most 4096.

Distortion
----------

For quantizer ``q`` and level ``k``, ``e = a - r * step`` (a signed value; ``r * step`` is
below 2^25), ``m = min(|e|, 65535)`` and ``D(q, k) = (m * m + 128) >> 8``, which is
below 2^24. The zero level has ``D0 = (a * a + 128) >> 8`` (at most 2^22), the same
in both quantizers. The zero-run term of a position is ``Z = min(D0, EMAX)`` with
``EMAX = 2^18 - 1``.

Rates
-----

A rate table entry is a 12-bit rate ``r`` in 1/32-bit units. The rate loader scales
every entry of the block's rate class by the block's 12-bit ``lambda``:
``R(e) = (r(e) * lambda) >> 8``, which is below 2^16 (at most 65,504). The entries
of one rate class are:

.. list-table::
   :header-rows: 1

   * - Entry
     - Use
   * - ``set*48 + class*3 + bucket`` (0 to 95)
     - Level rate. ``set`` is the coding state's quantizer, ``class`` the template class (0 to 15), ``bucket`` is 0, 1 or 2 for ``|k|`` = 0, 1 or at least 2
   * - 96
     - Group flag, group coded
   * - 97
     - Group flag, group not coded
   * - 98
     - Empty block
   * - 99
     - Unused
   * - 100 + ``prefix(x)`` (100 to 109)
     - Last-position column prefix
   * - 110 + ``prefix(y)`` (110 to 119)
     - Last-position row prefix

The template class of a position on a path is the sum, over its neighbors in the
block, of ``min(|k|, 3)`` of the path's level there (0 to 15, so no clip is needed).

The rate of level ``k`` coded in state ``s`` with class ``cl`` is
``R(q(s)*48 + cl*3 + min(k, 2))``, plus ``((2*floor(log2(k-1)) + 1) * lambda) >> 3``
for ``k >= 2`` (the length of the remainder's zero-order Exp-Golomb code, 32 units a
bit, scaled as the entries are).

The last position (x, y) is coded as a prefix and a suffix per coordinate. For
``v < 4`` the prefix is ``v`` and there is no suffix. Otherwise, with
``L = floor(log2 v)``, the prefix is ``2L + ((v >> (L-1)) & 1)`` and the suffix has
``L - 1`` bits. ``RL(n) = R(100 + prefix(x)) + R(110 + prefix(y)) + (((sx + sy) * lambda) >> 3)``
with ``sx`` and ``sy`` the suffix lengths.

Edge costs
----------

An ordinary edge from state ``s`` to state ``t`` at position ``n`` codes one level with
quantizer ``q(s)``, class ``cl`` taken from the path held by ``s``, and parity ``t & 1``.
``G(n)`` is ``R(96)`` when ``n = 16g + 15`` with ``g > 0`` (the first position visited in
a group other than group 0) and 0 otherwise. For a level ``k``:
``C(k) = min(D(q(s), k) + rate + G(n), EMAX)``.

* An odd edge codes ``k1`` and costs ``C(k1)``.
* An even edge codes zero when ``C(0) <= C(k0)`` and ``k0`` otherwise, and costs the
  smaller. Zero wins a tie.

Because the cost depends on the path only through ``(q, class, parity)``, the F
stages compute all 64 edge costs of a position (two quantizers, 16 classes, two
parities) with the even-edge choice, and the loop only selects among them.

Start and group-skip candidates
-------------------------------

A path starts at position ``n`` when ``n`` is its last nonzero position. Positions
above ``n`` are zero and are not coded. The start candidate of state ``t`` in {0, 1} at
position ``n`` is ``Zacc(n) + RL(n) + Es(t)``, where ``Zacc(n)`` is the sum of ``Z`` over
positions ``n+1`` to ``N-1``, ``Es(0) = min(D(0, k0) + R(0*48 + 0*3 + min(k0,2)) + rem(k0), EMAX)``
and ``Es(1)`` the same with ``k1``. The start state is 0 with class 0, and the
group of the last position is coded by inference, so no ``G`` is added.

A group ``g > 0`` that holds no nonzero level can be left uncoded. The group-skip
candidate of state ``t`` at position ``n = 16g`` is ``S(16g+16, t) + Zg(g) + R(97)``, where
``S(16g+16, t)`` is the state's cost on entry to the group and ``Zg(g)`` the sum of ``Z``
over the group's sixteen positions. It exists where state ``t`` was valid on entry.
The state does not change across a skipped group, and the path's levels in it are
zero. Group 0 is always coded, so it has no skip candidate. The group of the last
position and group 0 are coded by inference and pay no group flag.

Add-compare-select
------------------

``S(n, t)`` is the cost of the best path that has coded positions ``N-1`` to ``n`` and is
in state ``t``. No state is valid before position ``N-1``. At each position, state ``t``
has up to four candidates, in this order:

1. predecessor 0: ``S(n+1, t>>1) + E``, valid where that state was valid
2. predecessor 1: ``S(n+1, (t>>1)|4) + E``, valid where that state was valid
3. start (states 0 and 1 only), always valid
4. group skip (``n = 16g``, ``g > 0``), valid where ``t`` was valid on entry

The winner is the valid candidate that no earlier valid candidate equals or beats
and no later valid candidate beats. Costs are 24-bit and wrap, and ``a`` beats ``b``
when bit 23 of ``(a - b) mod 2^24`` is set. Every pair compared differs by less than
2^23 (derived below), so this equals the order of the true costs. A state with
no valid candidate stays invalid. States 0 and 1 are valid at every position, and
all eight are valid from position ``N-3`` down.

A path may pay the group flag ``R(96)`` for a group whose levels all come out zero,
where that is cheaper than the skip. Such a group is reported as not coded (the
summary counts groups by their levels), and the path's cost keeps ``R(96)``.

The path's cost at the end is ``S(0, t)`` for the state that no other beats (lowest
index on a tie). The empty block (every level zero) costs the sum of ``Z`` over all
positions plus ``R(98)``. It is chosen only when it is strictly below the best path's
true cost. The comparison is exact, using the unwrapped trackers below.

Start and skip clamp
--------------------

Zero-run sums reach 2^28, far beyond the 2^23 compare window, so the start and skip
candidates are clamped before they enter the compare. For ``n <= N-4``, with
``ref = S(n+3, 0)`` (state 0 is valid from ``N-1``), a start or skip candidate whose
true cost exceeds ``ref + K`` is replaced by ``ref + K``, with ``K = 3,080,192``
(0x2F0000). The excess is measured on unwrapped values: the search unit keeps a
32-bit running ``Zacc`` and a 32-bit unwrapped copy of ``S(m, 0)``, advanced each
cycle by the sign-extended 24-bit difference of consecutive ``S(m, 0)``. For
``n >= N-3`` no clamp is applied, and none is needed, since those candidates are
below 2^20. A clamped candidate never wins (shown below), so the clamp never
changes a result.

Bounds and word widths
----------------------

The widths follow the static range analysis of Affine Arithmetic Bit-width
Analysis, Section III: each input's range is given, the datapath is evaluated
symbolically, and every node's integer width is taken from its guaranteed range.
No fractional bits arise, because every shift in the datapath rounds or truncates
to an integer. The products and squares are polynomials of the inputs, and
Arithmetic Transform Range Analysis, Section III shows that interval bounds of
correlated terms can be pessimistic and computes the exact range instead. Every
polynomial here is either monotone in each input over the input box (``a * scale``,
``r * step``, ``r * lambda``) or the square of a value that is saturated first
(``m * m``), so its exact range is reached at a corner of the box. The model
(``model/bounds.py``) evaluates the bounds there and recomputes every constant
below from the definitions above.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Width
   * - ``a``, ``b``, ``k``
     - 0 to 32,768, 0 to 4,095, 0 to 4,096
     - 16, 12, 13 bits
   * - ``r``
     - 0 to 8,192
     - 14 bits
   * - ``r * step``
     - 0 to 8,192 x 4,095 = 33,546,240
     - 25 bits
   * - ``D``
     - 0 to 16,776,704
     - 24 bits
   * - Edge and start sums before the clamp at EMAX
     - 0 to 16,919,485
     - 25 bits
   * - Scaled rate ``R``
     - 0 to 65,504
     - 16 bits
   * - Remainder term
     - 0 to (23 x 4,095) >> 3 = 11,773
     - 14 bits
   * - ``RL``
     - 0 to 2 x 65,504 + (6 x 4,095) >> 3 = 134,079
     - 18 bits
   * - Edge cost ``E``, ``Z``, ``Es``
     - 0 to EMAX = 262,143
     - 18 bits
   * - ``Zacc``, zero-run sums, empty cost
     - below 1,024 x 2^18 + 2^16
     - 32 bits (unwrapped)
   * - State cost ``S``
     - modulo 2^24
     - 24 bits

The bound on every compare follows from four facts. Write ``M(m)`` for the smallest
state cost at position ``m`` and ``Rmax = 65,504``.

* An ordinary edge adds 0 to EMAX, so ``M(m) <= M(m+1) + EMAX`` and no ordinary
  candidate is below ``M(m+1)``.
* A start candidate at ``m`` is at least ``Zacc(m+j)`` and the start at ``m+j`` is a
  candidate there, so it is at least ``M(m+j) - RLmax - EMAX`` for ``j`` = 1 to 3.
* A skip candidate at ``m = 16g`` is at least ``M(m+1) - SK``, with
  ``SK = 16 * Rmax = 1,048,064``, because the path that codes the group's zeros
  reaches position ``m+1`` for at most the group's ``Z`` terms plus fifteen level rates
  and one group flag.
* Every state reaches every state in three steps, so ``S(m, t) <= M(m+3) + 3 * EMAX``.

Over three positions there is at most one skip, so
``M(m) >= M(m+3) - SK - RLmax - EMAX``, and the spread of the state costs at one
position is at most ``U = 4 * EMAX + SK + RLmax = 2,230,715``. An ordinary candidate
exceeds ``ref = S(n+3, 0)`` by at most ``U + 3 * EMAX = 3,017,144``, which is below K,
so a candidate clamped to ``ref + K`` loses to both ordinary candidates of its state
(valid from ``N-3`` down). Every candidate at ``n`` lies between
``M(n+3) - SK - RLmax - EMAX`` and ``M(n+3) + U + K``, a window of
``EMAX + U + K + SK + RLmax = 6,755,193``, below 2^23 = 8,388,608 by a factor of
1.24. The same window bounds the state costs at the last position, and the step of
``S(m, 0)`` from one position to the next, so the unwrapped tracker is exact. The model
checks every compare of every block against 2^23, checks that no clamped candidate
wins, and stops on a violation. The RTL asserts the compare bound in simulation.

Survivor record
---------------

Each position's record is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - ``b``, the base level
   * - 12
     - Sign (1 when ``c < 0``)
   * - 13 + 2t
     - Predecessor bit of state ``t`` (0 for predecessor 0)
   * - 14 + 2t
     - Candidate bit of state ``t`` (1 when its winning even edge coded zero)
   * - 29, 30
     - Start bit of state 0, state 1
   * - 31
     - Group-skip bit of state ``j`` at position ``16g + j`` for ``j < 8`` and ``g > 0``, else 0

A state whose winner is a start or a skip has predecessor and candidate bits 0. A
state whose winner is an odd edge has candidate bit 0. Bits of invalid states are 0.

Traceback
---------

The traceback starts at position 0 in the final state (or emits zeros for an empty
block) and moves up. At position ``n`` in state ``t``:

* At ``n = 16g`` with ``g > 0`` and the skip bit of ``t`` set, positions ``16g`` to ``16g+15``
  are zero and the walk goes on at ``16g+16`` in the same state.
* Otherwise, for ``t`` in {0, 1} with its start bit set, the level is ``k0`` (``t = 0``)
  or ``k1`` (``t = 1``), and every position above ``n`` is zero. ``n`` is the last position.
* Otherwise the level is ``k1`` for odd ``t``, and zero or ``k0`` by the candidate bit for
  even ``t``. The walk goes on at ``n+1`` in state ``(t >> 1) | (pred << 2)``.

Levels leave in scan order, position 0 first, four a beat.

Block summary
-------------

The summary holds the tag, the last position (0 for an empty block), the empty flag,
the number of coded groups and the chosen cost modulo 2^24 (the empty cost for an
empty block). A group is coded exactly when it holds a nonzero level, and group 0
is counted as coded in every block that is not empty. The bit layout is in the
interface document.

Lane operation and throughput
-----------------------------

A lane runs a block's forward pass, then its traceback, then the next block's
forward pass. The survivor memory is single-port and the traceback reads it from
word 0 upward while a new forward pass would write it from the top down, so the two
never overlap. From release 2.2 each lane also has next-rate flops: the rate loader
fills them for the next block as soon as its header is accepted, and they are copied
into the rate flops in one cycle once the forward pass before it has ended. In 1.0 to
2.1 the rate flops of the next block are loaded only after that pass has ended, so the
load is hidden only behind a long traceback. The coefficient buffer of a finished
forward pass is free for dispatch at once.

.. list-table::
   :header-rows: 1

   * - Phase of one 32x32 block on a lane
     - Cycles
   * - Forward pass
     - 1,024
   * - Pipeline fill (13 stages from the coefficient read to the loop) and drain
     - about 16
   * - Final-state search, one state a cycle
     - 7
   * - Traceback, one survivor word a cycle
     - 256 plus a few
   * - Hand-offs
     - about 8
   * - Total, against the specification's 1,400
     - about 1,310

The specification's 1,400 cycles count each 32x32 block from the later of its last
coefficient beat and the transfer of the summary of the lane's previous block to
the transfer of its own summary, with the outputs ready and no earlier block
waiting to leave.

Dispatch writes 64 bits a cycle, so a 32x32 block takes 256 cycles to arrive and
four lanes use about 1,024 of every 1,310 input cycles.

One rate loader serves every lane, one load at a time, and a load takes about 34
cycles (30 table reads and the read, scale and write pipeline). Blocks of any size
are therefore taken at most one every 34 cycles, whatever the lane count, and the
specification's 1,400 cycles hold only for 32x32 blocks. In 2.2 a 32x32 block's load
is asked for once its header has been accepted and the block before it on the lane
has its rates, and it waits behind at most the load in progress and the loads of
other 32x32 blocks (section Change 2.2), so its own 256-cycle arrival covers it. In
2.1 and earlier the load of a block that follows a small one starts only when that
block's pass ends and waits behind the loads of the other lanes, so at four and five
lanes such a 32x32 block can take more than 1,400 cycles.

The loop
--------

Everything that does not depend on this cycle's decisions is computed ahead of the
loop. The loop stage holds, for each state, its 24-bit cost and valid bit, its
template (the clipped levels ``min(|k|, 3)`` of the path's next 128 positions, 256
bits, to which an edge adds its own level as the 129th), and the registered costs
of its two outgoing edges. In one
cycle each state adds its cost to the cost of each incoming edge, compares its
candidates by the sign of their 24-bit differences, and loads the winner's cost,
template and next-position edge costs. The next edge costs of each incoming edge
were chosen in the same cycle from that edge's shifted template: a class index from
five template taps and a 16:1 mux of the F stages' per-class costs. The start and
skip templates do not depend on the path, so their next edge costs are prepared
outside the loop. No adder or compare follows the mux. Each state also keeps the
part of its template that positions below a skipped group can still read, as it
was at group entry, and a winning group skip takes it up again with sixteen zero
levels in front. A position below group ``g`` reaches at most 17 positions into the
groups above it with its near neighbors, and its far neighbors land only in rows 0
and 1 of the group row below, so 57 slots a state are kept (rows 0 and 1 of the
later groups, and position ``16g+128``).

.. list-table:: Loop budget at SS, LVT, to be confirmed by placed timing
   :header-rows: 1

   * - Item
     - ACS path, ps
     - Template-to-rate path, ps
   * - Period less 27 ps uncertainty
     - 882
     - 882
   * - Scan flop clock-to-output and setup
     - 115
     - 115
   * - OCV, 5% of the data path
     - 38
     - 32
   * - 4:2 compression of the two sums
     - 200
     -
   * - 24-bit sign tree
     - 275
     -
   * - Template shift and class index
     -
     - 190
   * - 16:1 mux of per-class edge costs
     -
     - 185
   * - Decision fanout (five copies of the decision, about 60 loads each)
     - 110
     - 110
   * - Select into the registers
     - 50
     - 50
   * - Remaining margin
     - 94
     - 200

Each state keeps its six compares single and drives five copies of the decision
logic: one for the cost, the edge costs and the survivor bits, and one for each
quarter of the template. The copies are marked to be kept through synthesis.

SLVT goes on these two paths first. The rate flops feed the F stages only.

Clocks and resets
-----------------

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
     - 3.636 ns
     - 10 ns
     - ``dqe_reg_port``, asynchronous to ``clk``

Each domain has an active-low reset (``rst_n``, ``reg_rst_n``). ``dqe_reset_sync`` samples
it with two synchronizer flops, so assertion and release are both synchronous, and
a third flop follows. The second stage closes the domain's handshake outputs
(``coef_ready``, ``lvl_valid``, ``sum_valid`` in the core, ``reg_ack`` on the register
port) and opens every clock gate, and the third stage resets the logic one cycle
later. Both end on the same edge. No flop has an asynchronous reset, since no ASAP7
scan flop has one. Control flops reset synchronously and pure data flops are not
reset.

The register port crosses with a four-phase level handshake through a two-flop
``dqe_sync`` each way. Address, write data and read data are held in flops while
their request or acknowledge is high, so they cross qualified by the handshake.
Constraints bound every crossing path with ``set_max_delay`` and leave its hold
check out. The core reset lasts at least 24 ``clk`` cycles, so that an acknowledge
cut short by it has crossed and its read data has been taken before the access is
performed again, and so that at power-up the register port's cleared request has
crossed before the core leaves reset.

Clock tree
----------

Skew is budgeted where it moves a path with little room. Global skew, the spread of
insertion delay over every sink of a clock, only bounds the pairs, so it gets the
flow's own limit of 100 ps at SS. The budgets that bind are local:

.. list-table:: Skew budgets at every corner
   :header-rows: 1

   * - Pairs
     - Budget
     - Derivation
   * - Launch and capture cost registers of one lane's ACS loop
     - 30 ps
     - About a third of the 94 ps left on the ACS path in the loop budget, so that
       placement can take the rest. An early capture takes setup, and a late
       one takes hold, which sign-off judges at FF.
   * - Template and edge-cost registers of the template-to-rate loop
     - 30 ps
     - The same tree leaves feed both loops, and that path has 200 ps left.
   * - Port registers against their clock's mean arrival
     - 30 ps
     - Port budgets count from the mean arrival, so a port register's offset
       comes straight off the time left inside the block. 30 ps is 3.3% of the
       ``clk`` period, under sign-off's 5%.

``make clock_tree`` reports insertion delay and global skew of both clocks, the
largest arrival spread over each lane's cost registers (a bound on every pair's
local skew), and the farthest port register from the mean, one corner a run at SS
and FF. The loop slack report gives the skew of each worst loop path's own pair.

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. Full scan uses 16 chains balanced to within one
flop, ``scan_in[15:0]`` to ``scan_out[15:0]`` under ``scan_en``. SDFH scan flops are
swapped in after the floorplan and stitched by placement. A chain that passes from
one clock to the other gets a lockup latch. Synchronizer flops are not scan flops.
Clock gating uses the kit's ICG cell through ``dqe_clock_gate``, with ``scan_en`` on the
test enable. The rate flops are gated to their load, and the lane datapaths are
gated when idle.

Floorplan
---------

The outline is an L: a rectilinear die with the north-east quarter of its bounding
box cut away for the abutting forward transform block. It was sized from the first
two-lane synthesis (about 16,000 um2 of cells and 7,022 um2 of macros) and is fixed
at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 231.984 x 231.930 um
   * - Notch (north-east)
     - 115.992 x 116.100 um, from (115.992, 115.830) to the box's corner
   * - L-shaped core
     - 39,340 um2
   * - Utilization after routing (cells, taps and macros over the L-shaped core)
     - 65.5%

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - Notch's south-facing inner edge
     - ``coef_``
   * - West edge, around the elbow
     - ``lvl_``, ``sum_``
   * - South edge, near its middle
     - ``reg_``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_``

The SRAMs sit along the outer edges with their pin edge turned toward the logic
they serve and about 10 um of channel at each pin edge. Lanes 0, 1 and 2 wrap the
south-east, south-west and north-west corners, each with its coefficient pair
along one edge and its survivor memory along the other. Lane 3 takes the inner
corner, with its coefficient pair on the notch's west-facing edge. The rate tables
form an interior column in the elbow beside the rate loader and the register bank.
Dispatch sits under the coefficient pins, the output merge by the west pins and
the register port by the south pins.

The power grid uses M1 and M2 rails, M5 and M6 straps, M7 straps at a wide pitch,
and M8 and M9 for power only. Signals route on M2 to M7. The IR analysis feeds each
rail at bump sites assumed every 50 um in each direction, as points on the M9
straps under each 16 um pad. Static drop must stay within 3% per rail.

Change 1.1
----------

Release 1.1 is a functional ECO on the routed 1.0 database. It adds two register
fields for each lane, ``lane_off``, which keeps dispatch from giving the lane new
blocks, and ``lane_busy``, which shows that the lane holds a block. ID reads
version 0x02. The fields and their behaviour at the port are in the interface
document (Bistort-DQE interface, sections Register port and Lane control). No port,
clock or memory is changed, and ``LANES`` stays 2.

The register bank holds ``lane_off`` in LANES flops beside ``hold``. A CONTROL write
loads ``hold`` from bit 0 and ``lane_off`` from bits 8+l. The core reset clears both,
and the register-port reset does not reach them. CONTROL reads ``lane_off`` back at
bits 8+l, and STATUS shows ``lane_busy`` at bits 16+l.

Dispatch leaves off lanes out of its candidate set, so the round-robin choice
passes over an off lane as it passes over a full one. The choice (``next_lane``,
``any_free``) is registered, and ``ready`` is a flop loaded from the header
condition, so the ``any_free`` that raises ``ready`` belongs to a choice one cycle
older than the one that the admitted header takes. A lane turned off in between
can make the newer choice fall back to a full lane while ``ready`` is already 1
(E-1 in the design review). The header condition therefore also requires
``~lane_off[next_lane]``, and ``ready`` is loaded only while the lane of the
registered choice is on and free. A header accepted in the cycle after the write
takes effect can still go to the lane that was turned off, into a free buffer.
The acknowledge of the write leaves the core in the same cycle as ``lane_off``
changes and needs at least two ``reg_clk`` periods (about eight ``clk`` cycles) to
reach ``reg_ack``, so that header is always accepted before ``reg_ack`` rises.

Each lane has a three-bit count of the blocks that it holds, and ``lane_busy[l]`` is
1 while lane l's count is nonzero. The count goes up by one on the lane's
``blk_start`` and down by one when ``blk_done`` marks the transfer of a summary of
that lane, and stays when both come in one cycle. The output merge exposes its head
lane as ``done_lane``. A new head is loaded at the end of the ``blk_done`` cycle at
the earliest, so ``done_lane`` is still the lane of the transferred summary in that
cycle. A lane holds at most five blocks (the places are listed in the interface
document, section Lane control), which is why two bits are not enough (E-2).

At LANES = 2 the change adds two CONTROL flops and six count flops. The candidate
mask, the header condition, the counters and the read path add a few tens of gates
(an estimate from the RTL, not a synthesis result). Every new flop is a scan flop
on ``clk`` in the register bank's ungated group.

The RTL change is kept as a patch (``eco/rtl.patch``), which ``make`` applies to a
copy in the build folder. The 1.0 RTL, constraints and stage scripts stay as they are.
The patched copy is synthesized only as the reference for equivalence.

ECO
~~~

The ECO stage (``flow/eco_1_1.tcl``, ``make eco_route``) starts from the 1.0 routed
database and leaves every 1.0 cell where it is. The new logic is mapped by hand to
LVT cells in the script, and every cell and net is found by query: registers by
their RTL names, and their values through the buffers and inverters behind them,
taking the net of the wanted polarity nearest the new gate. The change takes three
kinds of edit.

.. list-table::
   :header-rows: 1

   * - Edit
     - Where
     - How
   * - New logic
     - ``lane_off`` flops and their write, address decode, busy counts
     - New cells and nets. The flops take the names that synthesis of the patched RTL
       gives them, so the equivalence checks pair them by name
   * - Substitution
     - Lane choice, header condition
     - Each load of a lane's ``writing`` flop whose logic reaches only the registered
       choice takes ``writing | lane_off`` (every such path passes through
       ``lane_free``). Each load of ``any_free``, which feeds only the header
       condition of ``ready``, takes ``any_free & ~lane_off[next_lane]``. The script
       stops if a gate on such a path also reaches another endpoint
   * - Correction
     - Read data of ID, CONTROL and STATUS
     - A gate before the D pin of the read-data flop adds a term that only a read of
       the changed address can raise: bit 0 of ID is cleared and bit 1 set, CONTROL
       bits 8+l take ``lane_off``, STATUS bits 16+l take ``lane_busy``. The 1.0 read
       mux is unchanged for every other word

The new cells are put near the logic they serve and legalized into free sites with
every 1.0 cell locked, and the stage stops if a 1.0 cell moved. The eight new flops
take the leaf clock net and scan enable net of an ungated register of their group
(``hold`` for ``lane_off``, the lane's ``blk_start`` for its count). They are stitched
one at a time into a shortest chain, ahead of its flop nearest to them. The 1.0
chains hold 1,324 flops (chains 0 to 12) and 1,323 (chains 13 to 15), so the three
short chains each take one flop wherever they run, and the 16 chains end within one
flop of each other. The chain report of the ECO replaces the 1.0 one for the scan
shift check.

Slew, capacitance and hold are repaired with every 1.0 cell and every untouched
1.0 net held, so that the repair can only buffer the change's own nets. The nets
whose pins changed lose their wires and are routed again by the incremental global
route and the detailed router. Fill, the GDS and the views then come from the 1.0
stages, run on the ECO's build folder.

The plan counts 68 cells for the change at LANES = 2: 8 flops, 25 gates in the
register bank (decode, the CONTROL write and the read corrections), 5 in dispatch
and 15 a lane for the busy counts. It allows up to 32 repair buffers. The sign-off configuration
of 1.1 bounds the cells added at 100, and the cells removed and moved at 0.

Release 2.0
-----------

Release 2.0 is the 1.1 function closed at 1.2 GHz (833 ps) at SS, 0.63 V, 100 C, with
the OCV and uncertainty of 1.0. The coefficient and result port budgets stay at 360
and 455 ps in 2.0 and 2.1, and the 45% budgets of ``clk`` are 375 ps at 833 ps. It is
a drop-in for 1.1: the outline, pins, pin order, supply and register map are those of
1.1, and ID still reads 0x02. The block is synthesized again from the 1.1 copy of the
RTL and laid out anew. The 2.0 constraints, design description and flow are in
``v2_0/``, and ``make`` builds them in ``build/v2_0``. The 1.0 RTL, constraints and
flow and the 1.1 ECO stay as released.

Source and budget
~~~~~~~~~~~~~~~~~

Synthesis at 833 ps gives 108,878 cells (1.1: 106,252), 18.2% of them SLVT, and puts
SLVT on most gates of both loops. The first placement at 833 ps on the 2.0
floorplan missed on eight endpoints, all feed-forward paths inside lane 0's trellis
(the position taps into the edge costs, -22.9 ps). Every F stage, the rate-entry
fan-out and both loops met at placement, and the first full route met setup and
hold. 2.0 therefore adds no pipeline register and has no RTL patch of its own, and
the S-1 and S-6 cases (a register on a lane link, a register on the clamp path)
do not arise. ``runs/v2_place_first.rst`` gives the paths by class beside 1.0's at
909 ps.

.. list-table:: Loops at 833 ps, worst setup slack at SS from the ACS loop slack report
   :header-rows: 1

   * - Loop
     - 1.0's cells
     - 2.0
   * - Add-compare-select
     - -10.4 ps
     - +85.9 ps
   * - Template-to-rate
     - -32.5 ps
     - +45.4 ps

Floorplan
~~~~~~~~~

Each lane is a placement region beside its three macros, along the data flow.

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Macros
   * - ``lane0``
     - South-east arm and the elbow east of x = 74.6 um
     - Survivor memory on the south edge at the arm's root, pins west toward the
       traceback and the output merge. Coefficient pair on the east edge, pins west
   * - ``lane1``
     - North-west arm and the elbow north of y = 52.6 um
     - Survivor memory along the notch's west-facing edge at the arm's root, pins
       west. Coefficient pair on the north edge, pins facing across a 10 um channel
   * - ``shared``
     - The elbow's south-west corner, 3,790 um2
     - Rate tables on the south edge, with the rate loader, the register port and
       bank and the reset synchronizers

The split of the elbow follows from the synthesized area of each region's members:
the area grows by 1.18 to the routed layout (1.1's lanes went from 7,560 to about
8,930 um2), fills the region's rows to 65%, and the macros count with their 2 um
halos. Lane 0 needs 17,591 um2 and lane 1 17,558 um2, which leaves 3,790 um2 for the
2,573 um2 that the shared corner needs. Dispatch belongs to lane 0's region, under
the coefficient pins, and the output merge to lane 1's, by the level and summary
pins. Combinational cells join the region of the registers they drive.

The layout tool closes a region that holds cells to every other cell, and the
buffers that timing-driven placement, the clock tree and repair add belong to no
region. The regions therefore bound only a first global placement by wire length.
Their groups are then taken off, and placement goes on from those places by
timing and congestion, so the lanes share the elbow rather than fence it. The
regions stay in the DEF, empty, and the floorplan check reads them from there.
Starting utilization is 62.5% of the L-shaped core (1.0: 62.0%), and 67.5% after
routing.

Spare cells stand on a 17 um grid over every region, away from the macros: a
cluster of NAND2x1, NOR2x1, INVx2, BUFx2, AO22x1 and SDFHx1 with a TIELOx1 that ties
every input. The library has no multiplexer, so AO22x1 with the cluster's inverter
serves as one. The 107 clusters hold 642 spare cells (0.5% of the cells). The spare
flops are on ``clk`` with D tied low and are stitched with the rest, so the 16 chains
hold 1,332 flops each. The integration notes list every spare by name and place.

Clock tree
~~~~~~~~~~

.. list-table:: Clock budgets of 2.0, judged at SS
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Global skew of ``clk``
     - 60 ps
     - Cross-region paths and port registers keep their time at 833 ps (1.0: 97.7 ps
       against the flow's 100 ps)
   * - Spread of each lane's cost registers, and of its template and edge-cost
       registers
     - 10 ps
     - 1.0's 30 ps was a third of a 94 ps loop margin, which is 18 ps at 833 ps with
       1.0's cells. The spread bounds the skew of every launch and capture pair of
       the loop. At FF, where the loops keep over 350 ps of setup slack, it is
       reported only
   * - Port registers against their clock's mean arrival
     - 30 ps
     - As in 1.0

``make v2_clock_tree`` also reports insertion delay, and for each lane and loop the
skew that the worst pairs lose after common-path pessimism removal. That loss is
14 to 16 ps at SS in 2.0, most of it the 5% derate on the two tree levels that a pair
does not share below the trellis clock gate. It is not judged: the loops keep
45 ps with it.

The tree is built with a bound of 8 ps, and each SRAM hangs on a BUFx12f beside its
nearest leaf buffer, kept from resizing. After each hold repair, every load of a
hold chain at a loop register that is no register pin goes back onto the register's
own net, so that the buffers stay on the branch that needs them, and hold is
repaired again. Hold is repaired to 8 ps. ``runs/v2_closure.rst`` records each step.

Change 2.1
----------

Release 2.1 is a metal-only ECO on the 2.0 layout at 833 ps. It adds the ``stray``
flag (STATUS[2], write one to clear), which records a beat with ``coef_head`` = 0
dropped where a header was expected, and the ``lane`` field of the summary
(bits 60:58), which reports the lane that coded the block. ID reads version 0x03.
The fields and their behaviour at the ports are in the interface document
(Bistort-DQE interface, sections Coefficient input, Level and summary output,
Register port, Lane control and Requests that meet). Every other bit of every
register and beat is as in 2.0.

Function
~~~~~~~~

Dispatch drops a stray beat when it is accepted (``coef_valid``, ``ready`` and no
forced gate) with no block open and ``coef_head`` = 0. The register bank holds
``stray`` in one flop on the core reset. A drop sets it, a STATUS write with bit 2
set clears it when the access is performed, and a drop wins over a clear in the same
cycle. The read of STATUS returns ``stray`` at bit 2, and the read of ID returns
version 0x03.

The output merge already holds the lane of the block at the head of its order
queue (``head``). The summary register takes ``head[0]`` into bit 58 under the
summary gate's own enable (``sum_take``, or the forced gate of a core reset), and
bits 60:59 are literal zeros at LANES = 2. In general the low clog2(LANES) bits of
``head`` go to bits 58 and up, and the bits above are zero.

The RTL change is a patch (``v2_1/rtl.patch``) applied after the 1.1 patch to a copy
in the build folder, and the patched copy is synthesized only as the reference for
equivalence. It mirrors the ECO register for register: one new flop (``stray``), and
the summary flops of bits 58 to 60, which the 2.0 netlist keeps because synthesis
keeps every register of the source.

ECO
~~~

The ECO stage (``v2_1/flow/eco.tcl``, ``make v2_1_eco``) reads the 2.0 final
database, fill included, and connects spare cells of the 2.0 clusters by query. It
adds, removes, moves and resizes no cell and runs no repair. The nets whose pins
change lose their wires and are routed again by the incremental global route and
the detailed router. The spares and the reason for each are in the spare table
(``v2_1/spares.tsv``), which the stage reads.

.. list-table:: Logic of the change at LANES = 2
   :header-rows: 1

   * - Function
     - Cells
     - Where
   * - Accepted beat with no block open, ``coef_head`` low
     - 2 NAND2, 1 AO22 as an OR2, 1 NOR2
     - Dispatch clusters ``lane0_55`` and ``lane1_54``
   * - Next state of ``stray``: ``~reset & (drop | stray & ~clear)``
     - 1 NOR2, 1 AO22
     - Cluster ``lane1_54``
   * - ``stray`` flop and its true output
     - The cluster's SDFHx1, 1 INV
     - Cluster ``lane0_55``
   * - Clear: STATUS decode, read-data load, ``access_write``, ``access_wdata[2]``
     - 2 NAND2, 1 NOR2, 1 BUF
     - Register bank clusters ``shared_1`` and ``lane0_2``
   * - Read data bit 2 at STATUS, bit 0 at ID
     - 2 AO22, each in front of the read-data flop's load mux
     - Clusters ``shared_1`` and ``shared_10``
   * - Summary bit 58
     - 1 BUF from ``head[0]`` to the D pin of the existing summary flop, in place of its tie
     - Cluster ``lane1_43``

That is 15 spare cells: one flop and 14 gates. The flag's flop stands beside
dispatch, so the path from ``coef_valid``, which arrives 360 ps into the cycle, stays
short, and the clear and the flag cross the 100 um to the register bank as
flop-to-flop paths. The address decodes of STATUS and ID, the read-data load enable
and the true outputs of ``ready``, ``access_write`` and ``access_wdata[2]`` are nets of
the 2.0 netlist, found in it by the function they compute and taken at their drivers
by name.

The summary flop of bit 58 is the 2.0 port register of that bit, on the summary
gate's clock. It keeps its clock arrival among the port registers, and it needs no
hold term, because its clock gate already has the enable that the field must load
under, the forced gate included. The spare flop used for ``stray`` stays on its scan
chain, so the chains keep 1,332 flops each, and its clock and scan enable are those
that 2.0 gave it.

Change 2.2
----------

Release 2.2 mends two faults of 2.1 and is laid out anew on the 2.0 floorplan, as a
drop-in for 2.1 with its outline, pins, pin order, supply, register map and summary
layout. ID reads version 0x04. The RTL change is a patch (``v2_2/rtl.patch``) applied
after the 2.1 patch to a copy in the build folder (``make v2_2_source``), and the
2.0 flow scripts lay it out in ``build/v2_2`` with the few settings of
``v2_2/flow/settings.tcl`` on top of 2.0's.

Register port
~~~~~~~~~~~~~

A register-port reset clears the port's state, so an access that was acknowledged
just before the reset, and whose ``reg_req`` is still high after it, is started and
performed again. In 2.1 its acknowledge returned after the requester had lowered
``reg_req`` and was taken as the acknowledge of the next request, whose write was
then lost and whose read returned the repeated access's data. In 2.2 the port
remembers that ``reg_req`` fell while an access was crossing (``dropped``, cleared
when the next access starts) and then withholds ``reg_ack`` for it. The next request
waits until the repeated access has been performed and the core's acknowledge has
fallen, and is then started and acknowledged for itself. ``reg_ack`` is also set only
while ``reg_req`` is high. The interface document (section Resets) gives what you see
at the ports.

Rates of the next block
~~~~~~~~~~~~~~~~~~~~~~~

Each lane gets 30 words of next-rate flops (64 bits each) beside its rate flops,
each word on a clock gate of its own that opens on the loader's write. A lane asks
for the rates of the block that will run after the current one as soon as that
block's header is accepted (``rate_req`` with the class and lambda of that block's
header). When the forward pass in progress has ended, the next-rate flops are copied
into the rate flops in one cycle (``rate_copy``), and the next pass can start. The
rate flops are still read only by the per-class precompute, so the loops see no new
logic, and only the copy's one cycle is added to a lane's hand-off.

The loader serves requests for 32x32 blocks first, in round-robin order among them,
and the rest in round-robin order when none is waiting. A 32x32 block's load
therefore waits behind at most the load in progress and the loads of other 32x32
blocks, which arrive at most one every 256 cycles. The rate-table access rule is
unchanged: a RATE access waits while an accepted block awaits its load.
