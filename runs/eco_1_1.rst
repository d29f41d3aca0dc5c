Release 1.1 ECO
===============

Release 1.1 (lane off, lane busy and version 0x02) was made as a functional ECO on
the 1.0 routed database by ``flow/eco_1_1.tcl`` (``make eco_route``). Each run
below started from the 1.0 database that ``make route`` rebuilt from the committed
files, byte-equal to the release build's (final DEF SHA-256 ``df36934c...``).

First ECO run (commit 9e20196)
------------------------------

The stage found one load of each lane's ``writing`` flop whose logic reaches only
the registered lane choice, and one load of ``any_free``, which reaches only the
``ready`` flop, and mapped the change with every signal at the wanted polarity
within reach (no inverter was added). It stitched the eight new flops one at a
time into a shortest chain. The three chains of 1,323 flops each took one, and the
flops 146 to 185 um away from their nearest chain flop got five slew buffers from
the repair. Five hold buffers went on the new scan links. The whole stage took
12 seconds.

.. code-block:: text

   lane 0: 1 loads of writing reach only the choice
   lane 1: 1 loads of writing reach only the choice
   any_free: 1 loads reach only ready
   chains after: 1324 1324 1325 1325 1325 1325 1324 1324 1324 1324 1324 1324 1324 1324 1324 1325
   repair added 10 cells
   added 78 cells, rerouted 130 nets

The detailed router started from 19 violations on the touched nets and ended with
none after two iterations. Sign-off's ``equiv`` (the ECO netlist against the
synthesis of the patched RTL), ``frozen`` (5 of 5) and ``rtl`` checks passed on
this layout, with the note that 5,607 of 64,485 compare points rest on 20,000
random cycles.

First whole sign-off run of 1.1 (commit 534e9de)
-------------------------------------------------

``signoff run signoff/bistort_dqe_1_1.toml --record`` (27 minutes), on the layout of
that ECO run, failed four groups:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 27 of 127330 loaded nets have no or partial parasitics (unrouted or open?):
         clknet_leaf_43_clk, clknet_leaf_54_clk, eco_net_busy_count_0_d, ...
   ERROR power        the parasitics do not fit the layout (net u_regs.lane_off\[1\]$_DFFE_PP_ not found)
   ERROR ir           (the same)
   ERROR faults       1 of 3 items passed
         error eco_header_ready_to_off_lane: bench does not run without the fault either
   SIGNOFF FAIL bistort_dqe_1_1 (not signed off): 27 passed; failed: power, ir, parasitics, faults

Cause of the parasitics misses: the stage created the new flops under their plain
names (``u_regs.lane_off[1]$_DFFE_PP_``), while the 1.0 database holds the
netlist's register names with escaped brackets. The parasitics that sign-off wrote
then named pins that its timer could not find, on every net of a new flop. Fix:
``add_cell`` escapes the brackets as the netlist does. The faults group copied the
project while its configuration was being edited for the next round, so its clean
copy pointed at memory models that the copied build did not hold; the next run was
made with the tree left alone.

The mutants group of this run passed with three survivors:

.. code-block:: text

   survivor 8 (all): dqe_sram_256x64.v:12: gen_lane[1].u_lane.u_coef_mem1.we stuck at 1
   survivor 94 (control): dqe_traceback.v:281: gen_lane[1].u_lane.u_traceback.coded_groups[0] stuck at 1
   survivor 106 (control): dqe_lane_position.v:78: 'pos[1:0] == 2'd3' stuck at 1 (read_enable)

Survivors 8 and 106 change only how often a macro is written or read, since every
word is read once a block and rewritten before its next read. The assertions that
the RTL patch had put into the SRAM wrappers catch both in the project's own
simulation, but the mutant check simulates the RTL without its assertions. The
checks were moved into the memory models of 1.1 (``tests/models/`` as patched by
``eco/tb.patch``, named under ``[[macro]]`` in the 1.1 configuration), which every
run loads: a write that follows neither dispatch's order nor a read of the same
word, a read of one word in two cycles in a row, and, for the survivor memory, two
writes in a row that climb by one word. The next mutant run caught both. Survivor
94 holds ``coded_groups`` on a clock edge that only a forced clock gate gives,
which happens only in reset, and every walk clears the count at its start, so no
port shows it.

Second whole sign-off run of 1.1 (commit a7808c3)
--------------------------------------------------

``signoff run signoff/bistort_dqe_1_1.toml --record --out build/signoff_1_1`` ran
on the ECO layout that ``make eco`` built from the tree of commit a7808c3 (escaped
names, the usage checks in the 1.1 memory models), in 46 minutes, and printed
SIGNOFF PASS.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 485 s
   PASS  equiv        6 of 6 items passed, 656 s
   PASS  gatesim      24 of 24 items passed, 759 s
   PASS  parasitics   3 of 3 items passed, 784 s
   PASS  slack        36 of 36 items passed, 792 s
   PASS  rtl          7 of 7 items passed, 1763 s
           note: not a full proof: 5514 of 64485 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 2042 s
   PASS  ir           2 of 2 items passed, 2301 s
   PASS  routing      6 of 6 items passed, 2580 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 126 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bistort_dqe_1_1: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (third whole run)
     - 1.1 (this run)
   * - Cells added, removed, resized, moved
     - 
     - 78, 0, 0, 0
   * - Nets rerouted
     - 
     - 137
   * - Setup slack, func, SS / FF
     - +28.5 / +260.2 ps
     - +28.6 / +260.2 ps
   * - Hold slack, func, SS / FF
     - +14.9 / +4.5 ps
     - +15.1 / +4.3 ps
   * - Shift setup at SS
     - +4.88 ns
     - +4.88 ns
   * - Static IR drop
     - 1.80%
     - 1.80%
   * - Power at the workload, TT
     - 70.4 mW
     - 70.4 mW
   * - Placed cells, registers
     - 119,879, 21,189
     - 119,957, 21,201
   * - Mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20

The worst hold path at FF moved by 0.1 ps. The mutant survivors of the first run
that the memory models now catch are numbers 8 and 106. Number 94 survives, as the
first run's section explains.

The project's checks of the ECO layout (``make eco_checks``) passed on the same
build: the route check, the floorplan and chain check (16 chains, 1,324 and 1,325
flops), utilization (65.7% of the L after routing), the clock tree (global skew of
``clk`` 97.8 ps at SS against 97.7 ps in 1.0, every local budget held), the loop
slack report and its comparison with 1.0's (32 loop paths, the same cells, largest
change 0.3 ps), the Vt mix (16.1% SLVT of 119,957 cells), the shift hold proof, the
four-state reset simulation on the patched RTL and the ECO netlist, and the scan
shift through all 16 chains (23,771 bits).

Not run or not decided: the equivalence program gave no answer (exit 2) on the ECO
netlist against the patched RTL in replace mode with the 1.0 and the 1.1 synthesis
hints, with registers paired, and in reset mode within its 1,800 s budget, so the
1.1 checks do not include it and sign-off's ``equiv`` and ``rtl`` stand.
