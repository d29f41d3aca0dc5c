Worst paths of the third whole sign-off run
===========================================

``scripts/worst_paths.py`` read the sign-off's own per-endpoint slacks
(``build/signoff/timing/func/SS/sta.tsv`` for setup, ``func/FF`` for hold) from the
third whole run (``runs/signoff_third_whole.rst``) and grouped each endpoint by the
class of its worst path. Times are in ps.

Ten worst setup endpoints, func at SS
-------------------------------------

.. code-block:: text

    slack  class                           endpoint <- startpoint
     28.5  candidate and edge-cost stages  lane0 u_front.odd_rem6[13]/D <- u_front.odd_bits5[1]
     29.7  candidate and edge-cost stages  lane0 u_front.recon_hi5[2][19]/D <- u_front.step_hi[2][3]
     30.6  candidate and edge-cost stages  lane0 u_front.recon_lo5[2][18]/D <- u_front.step_lo[2][3]
     30.7  candidate and edge-cost stages  lane1 u_front.recon_lo5[0][19]/D <- u_front.step_lo[0][2]
     33.3  candidate and edge-cost stages  lane0 u_front.recon_lo5[2][19]/D <- u_front.step_lo[2][3]
     35.7  candidate and edge-cost stages  lane0 u_front.square_lo5[22]/D <- u_front.mag4[4]
     35.9  candidate and edge-cost stages  lane0 u_front...gen_class[10].even_cost[0]/D <- u_front.even_part10[1][1]
     36.6  rate entries to edge costs      lane0 u_front...gen_class[2].even_cost[5]/D <- gen_rate[14].entries[0]
     37.5  candidate and edge-cost stages  lane0 u_front.recon_hi5[2][18]/D <- u_front.step_hi[2][3]
     41.0  rate entries to edge costs      lane0 u_front...gen_class[2].even_cost[13]/D <- gen_rate[14].entries[0]

Ten worst hold endpoints, func at FF
------------------------------------

.. code-block:: text

    slack  class            endpoint <- startpoint
      4.5  ports            u_dispatch.high_word[12]/D <- coef_data[76]
      4.5  SRAM interface   lane1 u_surv_mem.u_macro/wd_in[23] <- u_record.record_decisions[10]
      4.9  scan             lane0 u_front.base8[0]/SI <- u_front.neg6
      5.3  ports            u_out_merge.summary_phase/D <- lvl_ready
      5.7  scan             lane1 gen_rate[29].entries[17]/SI <- gen_rate[28].entries[8]
      5.7  scan             lane1 gen_rate[27].entries[32]/SI <- gen_rate[28].entries[32]
      5.9  scan             lane1 gen_rate[19].entries[10]/SI <- gen_rate[23].entries[41]
      5.9  scan             lane1 gen_rate[29].entries[59]/SI <- gen_rate[27].entries[34]
      5.9  ports            u_dispatch.wr_data[17]/D <- coef_data[17]
      5.9  scan             lane0 u_front.error_lo8[0][7]/SI <- u_front.error_hi8[0][0]

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup, SS
     - Worst hold, FF
     - What limits it
   * - Candidate and edge-cost stages (F stages)
     - +28.5
     - +11.8
     - Reconstruction, square and remainder adders of the distortion stages, each one stage of the pipeline deep
   * - Rate entries to edge costs
     - +36.6
     - +14.8
     - The rate flops' fan-out across the 16 classes into each edge-cost adder
   * - Template-to-rate loop
     - +57.2
     - +12.6 (the trellis as a whole)
     - Template shift, class index and the 16:1 mux, one cycle by design
   * - ACS loop
     - +76.2
     - +50.3
     - The 24-bit sign tree and the decision fan-out, one cycle by design
   * - SRAM interface
     - +142.1
     - +4.5
     - Hold into the macros' write-data pins, whose typical-only view takes a 10% derate
   * - Ports
     - +137.0
     - +4.5
     - Hold from inputs with a minimum delay of 0 ps into the first register
   * - Scan
     - +112.2
     - +4.9
     - Chain links between neighbouring flops with no logic between them
   * - Crossings
     - +660.6
     - not checked
     - Bounded by ``set_max_delay`` of the shorter period, hold dropped by design

Setup is bound by the F stages, not by the loops, which keep 57 ps and more. Hold
at FF is bound by paths with no logic (scan links, ports, SRAM write data), which
the flow pads to its hold margin of 5 ps and leaves there.

For more setup margin, the next change would split the reconstruction adders of
the F stages (``recon_hi5``, ``recon_lo5``) and the remainder stage
(``odd_rem6``/``even_rem6``) so that no adder carries across 20 bits in one cycle,
and move those cells to SLVT, of which the block uses 16.1% against 32%. For hold,
the flow's hold margin would be raised from 5 to 10 ps, which costs buffers on the
scan links (about 16,400 scan endpoints lie within 20 ps of the worst).
