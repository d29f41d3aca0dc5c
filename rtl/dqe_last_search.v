// Last-position and zero-group search

module dqe_last_search (
  input  wire               clk,
  input  wire               reset,
  input  wire signed [11:0] loop_pos,
  input  wire [9:0]         last_pos,
  input  wire [1:0]         size,
  input  wire [11:0]        lambda,
  input  wire [1919:0]      rates,
  input  wire [17:0]        zero_run,
  input  wire [17:0]        start_even,
  input  wire [17:0]        start_odd,
  input  wire [191:0]       state_costs,
  input  wire [7:0]         state_valid,
  output reg  [47:0]        start_costs,
  output reg  [1:0]         start_clamped,
  output wire [191:0]       skip_costs,
  output reg  [7:0]         skip_valid,
  output wire [7:0]         skip_clamped,
  output reg  [2:0]         final_state,
  output reg                empty,
  output reg  [23:0]        final_cost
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

  localparam [23:0] CLAMP_K = 24'h2F0000;

  function [31:0] widen;
    input [23:0] difference;
    begin
      widen = {{8{difference[23]}}, difference};
    end
  endfunction

  // Excess of a candidate over the clamp limit, with two guard bits
  function [33:0] excess;
    input [31:0] candidate;
    input [31:0] reference;
    begin
      excess = {2'b00, candidate} - {2'b00, reference} - {10'd0, CLAMP_K};
    end
  endfunction

  function over;
    input [33:0] value;
    begin
      over = !value[33] && value != 34'd0;
    end
  endfunction

  function fits;
    input [33:0] value;
    begin
      fits = value[33:31] == 3'b000 || value[33:31] == 3'b111;
    end
  endfunction

  wire signed [11:0] last = {2'b00, last_pos};
  wire signed [11:0] pos_rate = loop_pos - 12'sd5;
  wire        in_block = !loop_pos[11] && loop_pos <= last;
  wire [23:0] state0 = state_costs[23:0];

  integer t;

  // Track S(m, 0) unwrapped
  reg  [23:0] state0_prev;
  reg  [31:0] tracker;
  wire [31:0] tracker_next = tracker + widen(state0 - state0_prev);

  always @(posedge clk) begin
    state0_prev <= state0;
    if (loop_pos == last - 12'sd1) begin
      tracker <= {8'd0, state0};
    end else if (loop_pos < last - 12'sd1 && loop_pos >= -12'sd1) begin
      tracker <= tracker_next;
    end
  end

  // Accumulate the zero-run sums
  reg  [31:0] zero_acc;
  reg  [31:0] zero_group;

  always @(posedge clk) begin
    if (loop_pos == last + 12'sd3) begin
      zero_acc <= 32'd0;
    end else if (loop_pos >= 12'sd2 && loop_pos <= last + 12'sd2) begin
      zero_acc <= zero_acc + {14'd0, zero_run};
    end
    if (loop_pos[3:0] == 4'd1) begin
      zero_group <= {14'd0, zero_run};
    end else begin
      zero_group <= zero_group + {14'd0, zero_run};
    end
  end

  // Decode the last-position prefixes
  reg  [4:0] coord_x;
  reg  [4:0] coord_y;
  reg  [1:0] suffix_x;
  reg  [1:0] suffix_y;
  reg  [3:0] next_prefix_x;
  reg  [3:0] next_prefix_y;

  always @(*) begin
    case (size)
      2'd0: begin
        coord_x = {3'd0, pos_rate[1:0]};
        coord_y = {3'd0, pos_rate[3:2]};
      end
      2'd1: begin
        coord_x = {2'd0, pos_rate[4], pos_rate[1:0]};
        coord_y = {2'd0, pos_rate[5], pos_rate[3:2]};
      end
      2'd2: begin
        coord_x = {1'd0, pos_rate[5:4], pos_rate[1:0]};
        coord_y = {1'd0, pos_rate[7:6], pos_rate[3:2]};
      end
      default: begin
        coord_x = {pos_rate[6:4], pos_rate[1:0]};
        coord_y = {pos_rate[9:7], pos_rate[3:2]};
      end
    endcase
    if (coord_x[4]) begin
      next_prefix_x = 4'd8 + coord_x[3];
      suffix_x = 2'd3;
    end else if (coord_x[3]) begin
      next_prefix_x = 4'd6 + coord_x[2];
      suffix_x = 2'd2;
    end else if (coord_x[2]) begin
      next_prefix_x = 4'd4 + coord_x[1];
      suffix_x = 2'd1;
    end else begin
      next_prefix_x = {2'd0, coord_x[1:0]};
      suffix_x = 2'd0;
    end
    if (coord_y[4]) begin
      next_prefix_y = 4'd8 + coord_y[3];
      suffix_y = 2'd3;
    end else if (coord_y[3]) begin
      next_prefix_y = 4'd6 + coord_y[2];
      suffix_y = 2'd2;
    end else if (coord_y[2]) begin
      next_prefix_y = 4'd4 + coord_y[1];
      suffix_y = 2'd1;
    end else begin
      next_prefix_y = {2'd0, coord_y[1:0]};
      suffix_y = 2'd0;
    end
  end

  reg  [3:0] prefix_x;
  reg  [3:0] prefix_y;
  reg  [1:0] suffix_length_x;
  reg  [1:0] suffix_length_y;

  always @(posedge clk) begin
    prefix_x <= next_prefix_x;
    prefix_y <= next_prefix_y;
    suffix_length_x <= suffix_x;
    suffix_length_y <= suffix_y;
  end

  // Price the last position
  // Prefixes run from 0 to 9, so entries 8 and 9 are picked by bit 0 alone and no index leaves the table
  wire [159:0] column_rates = rates[16 * 100 +: 160];
  wire [159:0] row_rates = rates[16 * 110 +: 160];
  wire [15:0]  column_high = prefix_x[0] ? column_rates[159:144] : column_rates[143:128];
  wire [15:0]  row_high = prefix_y[0] ? row_rates[159:144] : row_rates[143:128];
  wire [2:0]   suffix_sum = {1'b0, suffix_length_x} + {1'b0, suffix_length_y};
  wire [14:0]  suffix_full = suffix_sum * lambda;

  reg  [15:0] rate_x;
  reg  [15:0] rate_y;
  reg  [11:0] suffix_rate;
  reg  [17:0] last_rate;

  always @(posedge clk) begin
    rate_x <= prefix_x[3] ? column_high : column_rates[16 * prefix_x[2:0] +: 16];
    rate_y <= prefix_y[3] ? row_high : row_rates[16 * prefix_y[2:0] +: 16];
    suffix_rate <= suffix_full[14:3];
  end

  always @(posedge clk) begin
    last_rate <= {2'd0, rate_x} + {2'd0, rate_y} + {6'd0, suffix_rate};
  end

  // Form the start candidates
  reg  [31:0] start_raw [0:1];

  always @(posedge clk) begin
    start_raw[0] <= zero_acc + {14'd0, last_rate} + {14'd0, start_even};
    start_raw[1] <= zero_acc + {14'd0, last_rate} + {14'd0, start_odd};
  end

  // Clamp the start candidates to S(n+3, 0) + K
  wire        clamp_on = loop_pos <= last - 12'sd2;
  wire [33:0] start_excess0 = excess(start_raw[0], tracker);
  wire [33:0] start_excess1 = excess(start_raw[1], tracker);
  wire [23:0] limit = state0_prev + CLAMP_K;
  wire        start_over0 = clamp_on && over(start_excess0);
  wire        start_over1 = clamp_on && over(start_excess1);

  always @(posedge clk) begin
    start_costs[23:0] <= start_over0 ? limit : start_raw[0][23:0];
    start_costs[47:24] <= start_over1 ? limit : start_raw[1][23:0];
    start_clamped <= {start_over1, start_over0};
  end

  always @(posedge clk) begin
    if (checks_on && !reset && clamp_on && in_block) begin
      assert (fits(start_excess0) && fits(start_excess1));
    end
  end

  // Save the state costs on entry to a group
  reg  [23:0] entry_cost [0:7];
  reg  [7:0]  entry_valid;
  reg  [23:0] group_sum;
  reg  [33:0] group_excess;

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 8'd0;
    end else if (in_block && loop_pos[3:0] == 4'd15) begin
      entry_valid <= loop_pos == last ? 8'd0 : state_valid;
    end
  end

  // Turn the entry costs of states 1 to 7 into offsets from state 0 a cycle later
  always @(posedge clk) begin
    if (in_block && loop_pos[3:0] == 4'd15) begin
      for (t = 0; t < 8; t = t + 1) begin
        entry_cost[t] <= state_costs[24 * t +: 24];
      end
    end
    if (loop_pos[3:0] == 4'd14) begin
      for (t = 1; t < 8; t = t + 1) begin
        entry_cost[t] <= entry_cost[t] - entry_cost[0];
      end
    end
  end

  // Sum state 0's skip candidate
  always @(posedge clk) begin
    if (loop_pos[3:0] == 4'd2) begin
      group_sum <= entry_cost[0] + zero_group[23:0] + {6'd0, zero_run} + {8'd0, rates[16 * 97 +: 16]};
    end
  end

  // Run state 0's skip excess through the group
  // From position 16g+14 it holds the group's zero run so far plus R(97) less K, less the rise of the
  // tracker since then. Each cycle adds the zero run and takes off the cost step, so it needs no
  // wide sum at the end.
  wire [23:0] state0_change = state0 - state0_prev;

  // Flag position 16g+15 a cycle ahead to take the select off the position's fanout
  reg         group_entry;

  always @(posedge clk) begin
    group_entry <= loop_pos[3:0] == 4'd0;
  end

  always @(posedge clk) begin
    if (group_entry) begin
      group_excess <= {2'b00, zero_group} + {16'd0, zero_run} + {18'd0, rates[16 * 97 +: 16]} - {10'd0, CLAMP_K};
    end else begin
      group_excess <= group_excess + {16'd0, zero_run} - {{10{state0_change[23]}}, state0_change};
    end
  end

  // Clamp the skip candidates, each offset from state 0 by its entry cost
  always @(posedge clk) begin
    if (reset) begin
      skip_valid <= 8'd0;
    end else if (loop_pos[3:0] == 4'd1) begin
      skip_valid <= entry_valid;
    end
  end

  genvar state;
  generate
    for (state = 0; state < 8; state = state + 1) begin : gen_skip
      wire [23:0] offset;

      if (state == 0) begin : gen_base
        assign offset = 24'd0;
      end else begin : gen_offset
        assign offset = entry_cost[state];
      end

      wire [33:0] skip_excess = group_excess + {{10{offset[23]}}, offset};
      wire        skip_over = over(skip_excess);

      reg  [23:0] cost;
      reg         clamped;

      always @(posedge clk) begin
        if (loop_pos[3:0] == 4'd1) begin
          cost <= skip_over ? limit : group_sum + offset;
          clamped <= skip_over;
        end
      end

      always @(posedge clk) begin
        if (checks_on && !reset && loop_pos[3:0] == 4'd1 && entry_valid[state] && in_block) begin
          assert (fits(skip_excess));
        end
      end

      assign skip_costs[24 * state +: 24] = cost;
      assign skip_clamped[state] = clamped;
    end
  endgenerate

  // Choose the final state, one state a cycle, and the empty block
  reg  [31:0] empty_cost;
  reg  [2:0]  best_state;
  reg  [23:0] best_cost;
  reg  [31:0] best_true;

  // Register the scanned state and its window a cycle ahead, since the position falls by one a cycle
  reg         scanning;
  reg  [2:0]  scan_state;

  always @(posedge clk) begin
    scanning <= loop_pos <= -12'sd1 && loop_pos >= -12'sd7;
    scan_state <= 3'd0 - loop_pos[2:0];
  end

  wire [23:0] scan_cost = state_costs[24 * scan_state +: 24];
  wire [23:0] scan_difference = scan_cost - best_cost;

  always @(posedge clk) begin
    if (loop_pos == -12'sd1) begin
      best_state <= 3'd0;
      best_cost <= state0;
      empty_cost <= zero_acc + {16'd0, rates[16 * 98 +: 16]};
    end else if (scanning && scan_difference[23]) begin
      best_state <= scan_state;
      best_cost <= scan_cost;
    end
    if (loop_pos == -12'sd9) begin
      best_true <= tracker + widen(best_cost - state0_prev);
    end
    if (loop_pos == -12'sd10) begin
      empty <= empty_cost < best_true;
      final_cost <= empty_cost < best_true ? empty_cost[23:0] : best_cost;
      final_state <= best_state;
    end
  end

endmodule
