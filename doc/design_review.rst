Bistort-DQE design review
=========================

The plan was reviewed against the requirements before design work, and again
later for the cases below marked R2. Rows marked C were found while the layout was
closed. Each row gives the failing case that was
shown, its severity, the fix taken (or the reason for none) and the project's own
test or run that covers it. Test names are the testbench's runs (``+test=...``),
the reference model's checks, and the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The kit's SRAM simulation view ORs write data into the old word, so a reused coefficient buffer stores 0x0003 OR 0x0004 = 0x0007 and old survivor bits stay set.
     - Every simulation, netlists included, uses the project's overwrite models of both macros.
     - ``+test=sram_rewrite`` (words rewritten with fewer ones in all three memory kinds), and every run, which reuses buffers.
   * - DR-2
     - high
     - With the last position and the zero groups chosen outside the trellis, the levels already decided can belong to states the decoder never reaches, or a nonzero level can land in an uncoded group.
     - Start and group-skip candidates enter the add-compare-select and are recorded in the 32-bit survivor record. The traceback derives the last position and the coded groups from the path.
     - ``+test=directed`` (late starts, winning group skips, empty blocks) and all random blocks, bit for bit against the model. The model's generator fails when a directed event is not hit.
   * - DR-3
     - high
     - Sixteen saturated zero candidates cost 16,777,200, so a skip-versus-code difference falls between 2^23 and 2^24 and its sign flips.
     - Edge costs saturate at 2^18 - 1, and start and skip candidates are clamped to ``S(n+3, 0) + K`` measured on unwrapped values. The plan derives a window of 6,755,193 for every compare.
     - ``model/bounds.py``, the model's assertion on every compare, the saturated group and the long zero run in ``+test=directed``, and the lane's simulation assertions.
   * - DR-4
     - high
     - A synchronous reset acts only at the next edge, so a sender can retire a beat that the block drops, and ``reg_ack`` can stay high into a core reset with cleared read data.
     - Reset assertion and release are synchronized. The handshake outputs are closed a cycle before the logic is reset. Register read data is held in a ``reg_clk`` flop, and a cut-off access is performed again.
     - ``+test=reset_core``, ``+test=reset_reg`` and ``+test=reset_both`` at every phase of a beat and of a register access, with an access in the first cycle after each reset.
   * - DR-5
     - high
     - A parity compare after the rate mux made the template-to-rate path about 1,200 ps at SS against 882 ps.
     - The F stages compute the best edge cost per quantizer, class and parity. The loop keeps the class index, a 16:1 mux and the select, with no adder or compare after the mux.
     - The ACS loop slack report at SS and FF on the routed design (``make loop_slack``): +73.7 ps ACS path and +38.8 ps template-to-rate path at SS (``runs/route_clean.rst``).
   * - DR-6
     - medium
     - A 32x32 summary with 64 group flags, last position, cost and tag needs 99 bits on a 64-bit port.
     - Group flags are not sent. A group is coded exactly when it holds a nonzero level, and group 0 counts as coded. The summary carries the coded-group count.
     - Every run checks every summary field against the model.
   * - DR-7
     - medium
     - A position's neighbors were decided up to 119 cycles earlier, so each state carries about 95 clipped levels and each decision drives about 350 selects.
     - With raster-ordered groups the largest neighbor distance is 129, so each state holds 129 levels of 2 bits, plus a saved copy at group entry (see R2-1). Both are counted in the synthesis.
     - The first synthesis's per-lane cell count and the placed loop timing in the trial runs.
   * - DR-8
     - medium
     - Strict round robin with in-order output holds ``coef_ready`` low for about 1,000 cycles after a 32x32 block followed by seven 4x4 blocks.
     - Dispatch passes over a lane with no free buffer, and the merge follows the order of acceptance.
     - ``+test=mixed`` checks the order and reports its throughput.
   * - DR-9
     - medium
     - A clock gate closed during reset keeps its flops from seeing the synchronous reset.
     - Each domain's reset-close signal is ORed into every gate enable, one cycle before the logic reset.
     - The lane unit bench (``tests/unit/run_lane.sh``), which resets the idle lane gate override first and requires every reset flop behind the loop and pass gates to read zero, the four-state reset simulation on the RTL and the final netlist (``make xprop``, ``make xprop-netlist``) and the reset runs. A gate with only data flops behind it has no visible fault.
   * - DR-10
     - low
     - Scale, step and square multiplies in series need about 2.9 ns at SS.
     - Six F stages, with the fill counted in the throughput.
     - The placed timing of the F stages in the trial-placement run record, and ``FIGURE lane_block_cycles`` in ``+test=workload``.
   * - DR-11
     - medium
     - Coming nearest 80,000 placed instances can pick five lanes, with 17 macros in an outline planned for 14.
     - LANES is set from the first synthesis and placement, and the floorplan places lanes and memories by query.
     - The first synthesis and placement records in ``runs/``.
   * - DR-12
     - low
     - The locked ceiling of 160,000 cells allows twice the planned size.
     - None. The ceiling leaves room for synthesis settings. The count is tracked against 80,000 and against what one sign-off run fits (about 110,000 synthesized cells).
     - The cell counts in ``runs/`` and the README.
   * - R2-1
     - high
     - A group-skip candidate that wins continues with the neighbor template of a path that was overwritten during the group, so later contexts and rates are wrong.
     - Every state's template is saved at group entry, and the skip candidate selects the saved template and its precomputed next edge costs.
     - ``+test=directed`` blocks with winning skips where the state was taken over inside the group, against the model.
   * - R2-2
     - high
     - A clamp at 2^21 over the minimum lets a clamped start or skip candidate beat a cheaper ordinary path, since the spread of state costs can exceed 3 x 2^20.
     - The clamp is ``S(n+3, 0) + K`` with K = 3,080,192 above every possible ordinary candidate, the excess is measured on unwrapped values, and every compare is rechecked against 2^23.
     - ``model/bounds.py``, the model's assertion that no clamped candidate wins, on every block of every case, and ``tests/test_clamp_constant.py``, which holds the RTL's ``CLAMP_K`` to the model's K and reruns the bound with it. No case result can show a K of 2^21, since every ordinary candidate lies within 3 x EMAX = 786,429 of ``S(n+3, 0)``.
   * - R2-3
     - high
     - An unsynchronized reset assertion moves ``coef_ready``, ``lvl_valid``, ``sum_valid`` and the clock-gate enables inside the setup window of running neighbors.
     - Assertion is synchronized as well as release. The handshake outputs close from a flop, and the logic reset and gate override follow a cycle later. The minimum reset lengths include these cycles.
     - The reset runs and the static timing of the reset flops to the output ports.
   * - R2-4
     - medium
     - Rate-table writes made while a block is accepted but not yet loaded change that block's rates, or mix old and new.
     - A table access waits while any accepted block awaits or undergoes its rate load, no header is accepted while it waits, and the loader has the memory. STATUS shows ``rate_busy``.
     - ``+test=regs`` with the rates-switch case, whose expected output assumes exactly this rule and which holds the outputs over the table switch, so that blocks wait for their rate loads while the new tables are written, and the unit bench of the register units (``tests/unit/units_tb.sv``).
   * - B-1
     - medium
     - Found in the derivation of the bounds: with 20-bit candidate costs the start and skip drops make the compare window exceed 2^23.
     - Candidate costs saturate at 18 bits, which the plan's window derivation uses.
     - ``model/bounds.py``.
   * - C-1
     - medium
     - The ``shift`` constraints dropped every hold check between ``clk`` and ``reg_clk``, so chain 0's step from its last ``reg_clk`` flop through ``scan_lockup_0`` into its first ``clk`` flop, the path the lockup latch exists for, was timed in no mode.
     - Both clock ports are driven in phase from one shift clock (the interface description, section Modes and test), and the ``shift`` constraints keep setup and hold between the clocks. Only the 45 D pins of the handshake-held word, whose flops take their scan input in shift, and the request synchronizer's first stage drop their hold check, each by endpoint.
     - Sign-off's ``shift`` timing at SS, TT and FF, and ``make shift_holds``, which proves the scan enable held high at every excepted scan flop and the lockup step still timed.

Release 1.1
-----------

The rows below were found in a review of the plan for release 1.1 (Bistort-DQE
block plan, section Change 1.1) against the 1.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - high
     - Dispatch loads ``ready`` from a lane choice one cycle older than the choice that the next header takes. With lane 1 chosen last and full and lane 0 free, a write of ``lane_off[0]`` that takes effect at edge E0 makes the choice fall back to the full lane 1 at E1 while ``ready`` stays 1. A header at E2 then overwrites a block that lane 1 holds and leaves an order entry that never completes.
     - A header is ready only while the lane that it would take is on and free in the same cycle. The header condition that loads ``ready`` includes ``~lane_off[next_lane]``, and the lane choice leaves off lanes out. A header accepted at E1 can still go to lane 0, which has a free buffer.
     - ``+test=lane_off`` (each ``lane_off`` bit set and cleared at every phase of header acceptance, with the other lane full and empty, checking order and contents), and the lane's assertion in every run that no block starts without a free buffer.
   * - E-2
     - high
     - A two-bit ``lane_busy`` count wraps at four, and a lane can hold five blocks.
     - The count has three bits a lane. The places that hold a block are listed in the interface description, section Lane control.
     - ``+test=lane_off`` (each lane filled to five blocks with ``lvl_ready`` and then ``sum_ready`` held low, STATUS read at each step, then drained).
   * - E-3
     - medium
     - A CONTROL write acknowledged as ``rst_n`` falls can raise ``reg_ack`` while the core reset clears ``lane_off``, so the first header after the reset can go to the lane that the write turned off. Every core reset turns all lanes on.
     - A ``lane_off`` write is guaranteed to keep headers from its lanes only until the next core reset. The interface states that a core reset clears CONTROL and that software writes CONTROL again after each core reset.
     - ``+test=reset_core`` and ``+test=reset_both``, extended with a CONTROL write of ``lane_off`` at every phase of the start of the core reset. A write that is let finish while the ports close gives only outcomes that the interface allows, so no run can see that fault.

Release 2.0
-----------

The rows below were found in a review of the plan for release 2.0 (Bistort-DQE
block plan, section Release 2.0) against the requirements and the 1.0 reports.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S-1
     - high
     - A plain register on a lane's level or summary link, a same-cycle valid/ready pair, drops a beat when the merge's skid fills under backpressure, since the traceback sees the falling ready a cycle late.
     - A register on a valid/ready link must be a two-entry elastic stage with a registered ready. Placed timing at 833 ps showed no link path missing, so 2.0 adds no register on any link.
     - Sign-off's gatesim group, which runs every locked run (backpressure and workload among them) on the 2.0 final netlist. ``make v2_link_check``: the locked bench on the 2.0 RTL with a lane-link checker that fails a beat withdrawn, changed, lost or doubled (10,904 level beats checked under backpressure). The planted fault of a plain register on the level link fails the locked backpressure run.
   * - S-2
     - high
     - Taken from sign-off's class table, the loop figures hide that at 833 ps 1.0's cells miss the ACS loop by 10.4 ps and the template-to-rate loop by 32.5 ps. 1.0's worst ACS path carries 52 ps of hold buffers at its capture D pin, and the 30 ps loop skew budget is too wide.
     - The loops are budgeted from the ACS loop slack report. Synthesis at 833 ps puts SLVT on most loop gates, and after each hold repair every non-register load of a hold chain at a loop register goes back onto the register's net. The loop registers' spread is held to 10 ps at SS.
     - The 2.0 ACS loop slack report (``make v2_loop_slack``): +85.9 ps and +45.4 ps at SS, no hold buffer on any loop path. The 2.0 clock tree report (``make v2_clock_tree``). ``runs/v2_closure.rst``.
   * - S-3
     - high
     - Spare scan flops with tied inputs on no chain leave the block short of full scan.
     - The spare flops are stitched into the 16 chains with D tied low. The chains hold 1,332 flops each.
     - ``make v2_check_floorplan`` (spare cells, ties, clock and scan) and ``make v2_scan_shift`` through every chain of the 2.0 netlist.
   * - S-4
     - high
     - The 1.1 design description gives ``clk`` 0.909 ns, so power, IR drop and the RTL comparison of 2.0 would run at the wrong period or against the wrong RTL.
     - A 2.0 design description (``v2_0/design.json``) with ``clk`` at 0.833 ns, the 2.0 files and the locked 1.1 run list.
     - The bench, power, ir and rtl groups of the 2.0 sign-off run.
   * - S-5
     - medium
     - Two fenced lane regions and the shared units at 65% need about 39,382 um2 of the 39,340 um2 core, and registering the rate operands alone would take 2,048 flops of the 3,748-cell headroom.
     - The regions bound only the first global placement and then open, so the lanes share the elbow. 2.0 adds no RTL change: 108,878 synthesized cells.
     - ``runs/v2_place_first.rst`` (cells and starting utilization, 62.5% against 1.0's 62.0%) and ``make v2_utilization``.
   * - S-6
     - low
     - A register on the search unit's clamp path moves the clamp reference to S(n+4,0), and U + 4 x EMAX exceeds K.
     - 2.0 adds no register on the clamp path, so K and the compare bounds stand.
     - ``make v2_clamp`` (the clamp constant check on the 2.0 source) and the model's bound checks.

Release 2.1
-----------

The rows below were found in a review of the plan for release 2.1 (Bistort-DQE
block plan, section Change 2.1) against the requirements, the interface, the 1.1
and 2.0 RTL and the 2.0 spare list.

.. list-table::
   :header-rows: 1
   :widths: 6 6 30 30 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M-1
     - medium
     - An RTL patch that loads summary bits 60:58 from the merge's three-bit ``head`` makes bits 60:59 flops fed by ``head[2:1]``, which leave 0 only in unreachable states while the ECO ties them low. A lane tag carried through the lane adds registers that a metal change cannot add, and a hold term on ``sum_take`` alone misses the loads of a core reset's forced gate. The equivalence checks then fail on points they cannot decide.
     - The RTL patch mirrors the ECO register for register. Bit 58 takes ``head[0]`` under the summary gate's own enable, and bits 60:59 are literal zeros. The ECO uses the 2.0 summary flop of bit 58, which is on that gate's clock, so no hold term is needed and the forced gate's loads are included.
     - Sign-off's ``equiv`` and ``rtl`` on the ECO netlist, ``make v2_1_equivalence`` (EQUIVALENT), ``+test=reset_core``, whose 2.1 part puts core resets where a summary waits and where it is taken and checks the lane fields after them (run by sign-off on RTL and both netlists), and the planted fault ``v2_1_lane_without_force``, which ``equiv`` catches.
   * - M-2
     - medium
     - With ``stray`` = 1, software writes STATUS = 0x4. The core clears the flag, ``reg_rst_n`` falls before ``reg_ack`` is seen, a stray beat sets the flag again, and the access is performed again after the reset, clearing it a second time. The drop leaves no trace.
     - A write-one-to-clear bit cannot be made safe to repeat with spares. The interface states the exception under Requests that meet and Resets: a STATUS clear cut off by a register-port reset can be performed twice, and the second clears drops that came in between.
     - ``+test=reset_reg``, extended with a STATUS clear at every phase of the reset's start and a stray beat in between, checking that the flag ends clear when the write is repeated and set when its ``reg_ack`` was seen first.
   * - M-3
     - low
     - Write CONTROL = 0x200, wait for ``reg_ack``, then write CONTROL = 0. The next header goes to lane 1 and its summary shows ``lane`` = 1, while the plan said that a block accepted after the first write never shows lane 1 until the next core reset. A bench written from that sentence fails on correct RTL.
     - The guarantee holds until the next core reset or a later CONTROL write that turns lane l on again, as the interface's Lane control says.
     - ``+test=lane_off``, checked at the ports through ``lane`` on RTL and on the 2.1 netlists, and the 2.1 part of ``+test=reset_core``, which turns a lane off after each reset at a summary.
