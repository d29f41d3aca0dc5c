// Lane add-compare-select loop

module dqe_lane_trellis (
  input  wire           clk,
  input  wire           reset,
  input  wire           gate_force,
  input  wire           scan_en,
  input  wire           active,
  input  wire           first,
  input  wire           skip_here,
  input  wire           save,
  input  wire [19:0]    taps,
  input  wire [607:0]   even_costs,
  input  wire [575:0]   odd_costs,
  input  wire [1:0]     even_clip,
  input  wire [1:0]     odd_clip,
  input  wire [47:0]    start_costs,
  input  wire [1:0]     start_clamped,
  input  wire [191:0]   skip_costs,
  input  wire [7:0]     skip_valid,
  input  wire [7:0]     skip_clamped,
  output wire [191:0]   state_costs,
  output wire [7:0]     state_valid,
  output wire [17:0]    decisions,
  output wire [7:0]     skip_taken
);

  // Track whether reset has acted
  // Only the assertions read this count. It starts at 0 in simulation, and the
  // checks start after four cycles of reset in a row, because before that the
  // synchronizer itself can hand out a few random reset cycles.
  reg  [2:0] reset_cycles;
  wire       checks_on;

  initial reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset_cycles != 3'd4) begin
      reset_cycles <= reset ? reset_cycles + 3'd1 : 3'd0;
    end
  end

  assign checks_on = reset_cycles == 3'd4;

  // Sum the five neighbor levels of a shifted template
  function [3:0] class_of;
    input [257:0] shifted;
    input [19:0]  offsets;
    reg   [1:0]   right;
    reg   [1:0]   right2;
    reg   [1:0]   down;
    reg   [1:0]   down2;
    reg   [1:0]   diagonal;
    begin
      right = ({2{offsets[0]}} & shifted[1:0])
            | ({2{offsets[1]}} & shifted[25:24]);
      right2 = ({2{offsets[2]}} & shifted[3:2])
             | ({2{offsets[3]}} & shifted[27:26]);
      down = ({2{offsets[4]}} & shifted[7:6])
           | ({2{offsets[5]}} & shifted[39:38])
           | ({2{offsets[6]}} & shifted[103:102])
           | ({2{offsets[7]}} & shifted[231:230]);
      down2 = ({2{offsets[8]}} & shifted[15:14])
            | ({2{offsets[9]}} & shifted[47:46])
            | ({2{offsets[10]}} & shifted[111:110])
            | ({2{offsets[11]}} & shifted[239:238]);
      diagonal = ({2{offsets[12]}} & shifted[9:8])
               | ({2{offsets[13]}} & shifted[33:32])
               | ({2{offsets[14]}} & shifted[41:40])
               | ({2{offsets[15]}} & shifted[105:104])
               | ({2{offsets[16]}} & shifted[233:232])
               | ({2{offsets[17]}} & shifted[65:64])
               | ({2{offsets[18]}} & shifted[129:128])
               | ({2{offsets[19]}} & shifted[257:256]);
      class_of = {2'b00, right} + {2'b00, right2} + {2'b00, down} + {2'b00, down2} + {2'b00, diagonal};
    end
  endfunction

  // Keep rows 0 and 1 of each saved group and the slot of position 16g+128.
  // No position below the skipped group reads rows 2 and 3 of a later group:
  // near taps reach 17 positions and far taps land in rows 0 and 1 only.
  function [113:0] pack_rows;
    input [225:0] slots;
    integer group;
    begin
      for (group = 0; group < 7; group = group + 1) begin
        pack_rows[16 * group +: 16] = slots[32 * group +: 16];
      end
      pack_rows[113:112] = slots[225:224];
    end
  endfunction

  function [225:0] unpack_rows;
    input [113:0] rows;
    integer group;
    begin
      unpack_rows = 226'd0;
      for (group = 0; group < 7; group = group + 1) begin
        unpack_rows[32 * group +: 16] = rows[16 * group +: 16];
      end
      unpack_rows[225:224] = rows[113:112];
    end
  endfunction

  function beats;
    input [23:0] difference;
    begin
      beats = difference[23];
    end
  endfunction

  // Clock the loop only at positions of the block, and the saved templates at group entry
  wire loop_clk;
  wire save_clk;

  dqe_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (active || gate_force),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  dqe_clock_gate u_save_gate (
    .clk         (clk),
    .enable      (save || gate_force),
    .test_enable (scan_en),
    .gclk        (save_clk)
  );

  reg  [23:0]  cost [0:7];
  reg          valid [0:7];
  reg  [255:0] template [0:7];
  reg  [113:0] saved [0:7];
  reg  [18:0]  even_edge [0:7];
  reg  [17:0]  odd_edge [0:7];

  // Classes and next edge costs of the edges out of each state
  wire [3:0]  base_class [0:7];
  wire [1:0]  even_out_level [0:7];
  wire [18:0] even_out_even [0:7];
  wire [17:0] even_out_odd [0:7];
  wire [18:0] odd_out_even [0:7];
  wire [17:0] odd_out_odd [0:7];

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_out
      localparam Q = (s >> 1) & 1;

      wire [3:0] even_class;
      wire [3:0] odd_class;

      assign base_class[s] = class_of({template[s], 2'b00}, taps);
      assign even_out_level[s] = even_edge[s][18] ? 2'd0 : even_clip;
      assign even_class = base_class[s] + {2'b00, taps[0] ? even_out_level[s] : 2'd0};
      assign odd_class = base_class[s] + {2'b00, taps[0] ? odd_clip : 2'd0};

      assign even_out_even[s] = even_costs[19 * (Q * 16 + even_class) +: 19];
      assign even_out_odd[s] = odd_costs[18 * (Q * 16 + even_class) +: 18];
      assign odd_out_even[s] = even_costs[19 * (Q * 16 + odd_class) +: 19];
      assign odd_out_odd[s] = odd_costs[18 * (Q * 16 + odd_class) +: 18];
    end
  endgenerate

  // Select the survivor of each state
  localparam COPIES = 5;

  genvar t;
  genvar copy;
  generate
    for (t = 0; t < 8; t = t + 1) begin : gen_state
      localparam P0 = t >> 1;
      localparam P1 = (t >> 1) | 4;
      localparam Q = t >> 2;
      localparam [0:0] ODD = (t & 1) == 1;
      localparam [0:0] HAS_START = t < 2;

      // Candidate costs
      wire [17:0] edge0 = ODD ? odd_edge[P0] : even_edge[P0][17:0];
      wire [17:0] edge1 = ODD ? odd_edge[P1] : even_edge[P1][17:0];
      wire [23:0] pred0_cost = cost[P0] + {6'd0, edge0};
      wire [23:0] pred1_cost = cost[P1] + {6'd0, edge1};
      wire [23:0] start_cost = HAS_START ? start_costs[24 * (t & 1) +: 24] : 24'd0;
      wire [23:0] skip_cost = skip_costs[24 * t +: 24];

      wire pred0_ok = valid[P0] && !first;
      wire pred1_ok = valid[P1] && !first;
      wire start_ok = HAS_START;
      wire skip_ok = skip_here && skip_valid[t];

      // Wrapped compares
      wire [23:0] pred1_pred0 = cost[P1] + {6'd0, edge1} - cost[P0] - {6'd0, edge0};
      wire [23:0] start_pred0 = start_cost - cost[P0] - {6'd0, edge0};
      wire [23:0] start_pred1 = start_cost - cost[P1] - {6'd0, edge1};
      wire [23:0] skip_pred0 = skip_cost - cost[P0] - {6'd0, edge0};
      wire [23:0] skip_pred1 = skip_cost - cost[P1] - {6'd0, edge1};
      wire [23:0] skip_start = skip_cost - start_cost;

      (* keep = "true" *) wire p1_beats_p0 = beats(pred1_pred0);
      (* keep = "true" *) wire st_beats_p0 = beats(start_pred0);
      (* keep = "true" *) wire st_beats_p1 = beats(start_pred1);
      (* keep = "true" *) wire sk_beats_p0 = beats(skip_pred0);
      (* keep = "true" *) wire sk_beats_p1 = beats(skip_pred1);
      (* keep = "true" *) wire sk_beats_st = beats(skip_start);

      // Decision, earliest of the best, in one copy per group of loads
      // Copy 0 drives the cost, edge cost and record bits, copies 1 to 4 a quarter of the template
      // each, so no copy drives much over 64 loads. Synthesis would merge equal logic back into one
      // net of some 320 loads, so the copies are marked dont_touch and the compares they share keep.
      (* dont_touch = "true" *) wire [COPIES-1:0] win0;
      (* dont_touch = "true" *) wire [COPIES-1:0] win1;
      (* dont_touch = "true" *) wire [COPIES-1:0] win_start;
      (* dont_touch = "true" *) wire [COPIES-1:0] win_skip;

      for (copy = 0; copy < COPIES; copy = copy + 1) begin : gen_copy
        assign win0[copy] = pred0_ok
                          && !(pred1_ok && p1_beats_p0)
                          && !(start_ok && st_beats_p0)
                          && !(skip_ok && sk_beats_p0);
        assign win1[copy] = pred1_ok
                          && !(pred0_ok && !p1_beats_p0)
                          && !(start_ok && st_beats_p1)
                          && !(skip_ok && sk_beats_p1);
        assign win_start[copy] = start_ok
                               && !(pred0_ok && !st_beats_p0)
                               && !(pred1_ok && !st_beats_p1)
                               && !(skip_ok && sk_beats_st);
        assign win_skip[copy] = skip_ok
                              && !(pred0_ok && !sk_beats_p0)
                              && !(pred1_ok && !sk_beats_p1)
                              && !(start_ok && !sk_beats_st);
      end

      // Levels coded on the edges into this state
      wire [1:0] level0 = ODD ? odd_clip : even_out_level[P0];
      wire [1:0] level1 = ODD ? odd_clip : even_out_level[P1];
      wire [1:0] start_level = ODD ? odd_clip : even_clip;

      // Next edge costs of each candidate path
      wire [18:0] next0_even = ODD ? odd_out_even[P0] : even_out_even[P0];
      wire [17:0] next0_odd = ODD ? odd_out_odd[P0] : even_out_odd[P0];
      wire [18:0] next1_even = ODD ? odd_out_even[P1] : even_out_even[P1];
      wire [17:0] next1_odd = ODD ? odd_out_odd[P1] : even_out_odd[P1];

      wire [3:0]  start_class = {2'b00, taps[0] ? start_level : 2'd0};
      wire [18:0] start_even = even_costs[19 * start_class +: 19];
      wire [17:0] start_odd = odd_costs[18 * start_class +: 18];

      // Keep positions 16g to 16g+127 in the template, since position 16g+128 is out of reach from 16g-1
      wire [257:0] skip_template = {unpack_rows(saved[t]), 32'd0};
      wire [3:0]   skip_class = class_of(skip_template, taps);
      wire [18:0] skip_even = even_costs[19 * (Q * 16 + skip_class) +: 19];
      wire [17:0] skip_odd = odd_costs[18 * (Q * 16 + skip_class) +: 18];

      // Select cost, template and next edge costs
      wire [23:0] next_cost = ({24{win0[0]}} & pred0_cost)
                            | ({24{win1[0]}} & pred1_cost)
                            | ({24{win_start[0]}} & start_cost)
                            | ({24{win_skip[0]}} & skip_cost);
      wire [18:0] next_even = ({19{win0[0]}} & next0_even)
                            | ({19{win1[0]}} & next1_even)
                            | ({19{win_start[0]}} & start_even)
                            | ({19{win_skip[0]}} & skip_even);
      wire [17:0] next_odd = ({18{win0[0]}} & next0_odd)
                           | ({18{win1[0]}} & next1_odd)
                           | ({18{win_start[0]}} & start_odd)
                           | ({18{win_skip[0]}} & skip_odd);

      wire [255:0] template0 = {template[P0][253:0], level0};
      wire [255:0] template1 = {template[P1][253:0], level1};
      wire [255:0] template_start = {254'd0, start_level};
      wire [255:0] next_template;

      for (copy = 1; copy < COPIES; copy = copy + 1) begin : gen_template
        localparam LOW = 64 * (copy - 1);

        assign next_template[LOW +: 64] = ({64{win0[copy]}} & template0[LOW +: 64])
                                        | ({64{win1[copy]}} & template1[LOW +: 64])
                                        | ({64{win_start[copy]}} & template_start[LOW +: 64])
                                        | ({64{win_skip[copy]}} & skip_template[LOW +: 64]);
      end

      always @(posedge loop_clk) begin
        if (reset) begin
          valid[t] <= 1'b0;
        end else begin
          valid[t] <= pred0_ok || pred1_ok || start_ok || skip_ok;
        end
      end

      always @(posedge loop_clk) begin
        cost[t] <= next_cost;
        template[t] <= next_template;
        even_edge[t] <= next_even;
        odd_edge[t] <= next_odd;
      end

      always @(posedge save_clk) begin
        saved[t] <= pack_rows(template[t][225:0]);
      end

      // Clamped candidates never win
      always @(posedge loop_clk) begin
        if (checks_on && !reset && active) begin
          assert (!(win_start[0] && start_clamped[t & 1] && HAS_START));
          assert (!(win_skip[0] && skip_clamped[t]));
        end
      end

      // Record bits
      assign decisions[2 * t] = win1[0];
      assign decisions[2 * t + 1] = !ODD && ((win0[0] && even_edge[P0][18]) || (win1[0] && even_edge[P1][18]));
      assign skip_taken[t] = win_skip[0];
      assign state_costs[24 * t +: 24] = cost[t];
      assign state_valid[t] = valid[t];

      if (HAS_START) begin : gen_start_bit
        assign decisions[16 + t] = win_start[0];
      end
    end
  endgenerate

endmodule
