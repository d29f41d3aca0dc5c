// Survivor traceback

module dqe_traceback (
  input  wire           clk,
  input  wire           reset,
  input  wire           gate_force,
  input  wire           scan_en,

  input  wire           tb_start,
  input  wire [1:0]     tb_size,
  input  wire [2:0]     tb_state,
  input  wire           tb_empty,
  input  wire [23:0]    tb_cost,
  input  wire [15:0]    tb_tag,
  output reg            tb_busy,
  output reg            tb_mem_done,

  output wire           surv_ce,
  output wire [7:0]     surv_addr,
  input  wire [127:0]   surv_rdata,

  output reg            lvl_valid,
  input  wire           lvl_ready,
  output reg  [63:0]    lvl_data,
  output reg            lvl_last,

  output reg            sum_valid,
  input  wire           sum_ready,
  output wire [63:0]    sum_data
);

  // Block parameters
  reg [5:0]   last_group;
  reg         empty_block;
  reg [23:0]  block_cost;
  reg [15:0]  block_tag;

  // Read side
  reg         reading;
  reg [7:0]   read_word;
  reg         read_pending;

  // Word buffer
  reg [127:0] slot [0:3];
  reg [1:0]   head;
  reg [1:0]   tail;
  reg [2:0]   word_count;

  // Walk side
  reg         walking;
  reg [7:0]   walk_word;
  reg [2:0]   walk_state;
  reg         skipping;
  reg         zero_fill;
  reg         group_nonzero;
  reg [6:0]   coded_groups;
  reg [9:0]   last_position;

  wire         last_read;
  wire         pop;
  wire [127:0] current_word;
  wire [1:0]   next_head;
  wire         final_word;
  wire         words_ready;
  wire         walk_fire;
  wire         group_first;
  wire         group_end;
  wire [3:0]   skip_low;
  wire [3:0]   skip_high;
  wire         skip_bit;
  wire         skip_now;
  wire         coding;
  wire [2:0]   step_state [0:4];
  wire [3:0]   start_hit;
  wire [3:0]   live;
  wire [3:0]   nonzero;
  wire [63:0]  beat;
  wire         found_now;
  wire [1:0]   found_index;
  wire         beat_nonzero;
  wire         group_coded;

  // Gate the block parameters, the read address, the word buffer and the walk
  // Each gate opens on every cycle in which its registers can load, so the
  // registers behind it see the same edges as before.
  wire param_clk;
  wire address_clk;
  wire slot_clk;
  wire walk_clk;

  dqe_clock_gate u_param_gate (
    .clk         (clk),
    .enable      (tb_start || gate_force),
    .test_enable (scan_en),
    .gclk        (param_clk)
  );

  dqe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (tb_start || surv_ce || gate_force),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  dqe_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (read_pending || gate_force),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  dqe_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (tb_start || walk_fire || gate_force),
    .test_enable (scan_en),
    .gclk        (walk_clk)
  );

  // Latch the block parameters
  always @(posedge param_clk) begin
    if (tb_start) begin
      case (tb_size)
        2'd0: last_group <= 6'd0;
        2'd1: last_group <= 6'd3;
        2'd2: last_group <= 6'd15;
        default: last_group <= 6'd63;
      endcase
      empty_block <= tb_empty;
      block_cost <= tb_cost;
      block_tag <= tb_tag;
    end
  end

  // Count the word in flight against the four slots, so that reads never wait on
  // lvl_ready. Two slots feed the walk and two cover the reads still in flight.
  assign surv_ce = reading & (word_count + {2'b00, read_pending} < 3'd4);
  assign surv_addr = read_word;
  assign last_read = surv_ce & (read_word == {last_group, 2'd3});

  always @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_pending <= 1'b0;
      tb_mem_done <= 1'b0;
    end else if (tb_start) begin
      reading <= ~tb_empty;
      read_pending <= 1'b0;
      tb_mem_done <= tb_empty;
    end else begin
      reading <= reading & ~last_read & ~found_now;
      read_pending <= surv_ce;
      tb_mem_done <= reading & (last_read | found_now);
    end
  end

  always @(posedge address_clk) begin
    if (tb_start) begin
      read_word <= 8'd0;
    end else if (surv_ce) begin
      read_word <= read_word + 8'd1;
    end
  end

  // Capture the read data in the cycle it is valid
  always @(posedge slot_clk) begin
    if (read_pending) begin
      slot[tail] <= surv_rdata;
    end
  end

  // Track the buffer fill
  assign pop = walk_fire & ~zero_fill;

  always @(posedge clk) begin
    if (reset | tb_start) begin
      head <= 2'd0;
      tail <= 2'd0;
      word_count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, read_pending};
      word_count <= word_count + {2'b00, read_pending} - {2'b00, pop};
    end
  end

  // Walk a word only once the next one is buffered too. The skip bit of states 4
  // to 7 at a group's first word lies in the group's second word.
  assign current_word = slot[head];
  assign next_head = head + 2'd1;
  assign final_word = walk_word == {last_group, 2'd3};
  assign words_ready = (word_count >= 3'd2) | ((word_count == 3'd1) & final_word);
  assign walk_fire = walking & (zero_fill | words_ready) & (~lvl_valid | lvl_ready);

  // Check the group skip of the entry state
  assign group_first = (walk_word[1:0] == 2'd0) & (walk_word[7:2] != 6'd0);
  assign group_end = walk_word[1:0] == 2'd3;
  assign skip_low = {current_word[127], current_word[95], current_word[63], current_word[31]};
  assign skip_high = {slot[next_head][127], slot[next_head][95], slot[next_head][63], slot[next_head][31]};
  assign skip_bit = walk_state[2] ? skip_high[walk_state[1:0]] : skip_low[walk_state[1:0]];
  assign skip_now = group_first & ~zero_fill & skip_bit;
  assign coding = ~zero_fill & ~skipping & ~skip_now;

  // Step through the four records of the word
  assign step_state[0] = walk_state;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_step
      wire [30:0] record;
      wire [11:0] base;
      wire        negative;
      wire [7:0]  pred_bits;
      wire [7:0]  cand_bits;
      wire [2:0]  state;
      wire        pred;
      wire        cand;
      wire [12:0] odd_level;
      wire [12:0] even_level;
      wire [15:0] odd_signed;
      wire [15:0] even_signed;
      wire        zero_level;

      assign record = current_word[32 * i + 30 : 32 * i];
      assign base = record[11:0];
      assign negative = record[12];
      assign state = step_state[i];

      // Pick the decision bits of the state, early state bits first
      assign pred_bits = {record[27], record[25], record[23], record[21], record[19], record[17], record[15], record[13]};
      assign cand_bits = {record[28], record[26], record[24], record[22], record[20], record[18], record[16], record[14]};
      assign pred = state[2] ? pred_bits[{1'b1, state[1:0]}] : pred_bits[{1'b0, state[1:0]}];
      assign cand = state[2] ? cand_bits[{1'b1, state[1:0]}] : cand_bits[{1'b0, state[1:0]}];
      assign step_state[i + 1] = {pred, state[2:1]};
      assign start_hit[i] = (state == 3'd0) ? record[29] : ((state == 3'd1) ? record[30] : 1'b0);

      // Form both candidate levels with their sign
      assign odd_level = {1'b0, base[11:1], 1'b1};
      assign even_level = base[0] ? ({1'b0, base} + 13'd1) : ((base == 12'd0) ? 13'd2 : {1'b0, base});
      assign odd_signed = negative ? (16'd0 - {3'b000, odd_level}) : {3'b000, odd_level};
      assign even_signed = negative ? (16'd0 - {3'b000, even_level}) : {3'b000, even_level};

      // Choose the level of the path's state
      if (i == 0) begin : gen_first
        assign live[i] = coding;
      end else begin : gen_later
        assign live[i] = live[i - 1] & ~start_hit[i - 1];
      end
      assign zero_level = ~live[i] | (~state[0] & ~start_hit[i] & cand);
      assign nonzero[i] = ~zero_level;
      assign beat[16 * i + 15 : 16 * i] = zero_level ? 16'd0 : (state[0] ? odd_signed : even_signed);
    end
  endgenerate

  // Find the last position in this word
  assign found_now = walk_fire & coding & (start_hit != 4'd0);
  assign found_index = start_hit[0] ? 2'd0 : (start_hit[1] ? 2'd1 : (start_hit[2] ? 2'd2 : 2'd3));

  // Count coded groups, group 0 always in a block that is not empty
  assign beat_nonzero = nonzero != 4'd0;
  assign group_coded = group_nonzero | beat_nonzero | ((walk_word[7:2] == 6'd0) & ~empty_block);

  always @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
    end else if (tb_start) begin
      walking <= 1'b1;
    end else if (walk_fire & final_word) begin
      walking <= 1'b0;
    end
  end

  always @(posedge walk_clk) begin
    if (tb_start) begin
      walk_word <= 8'd0;
      walk_state <= tb_state;
      skipping <= 1'b0;
      zero_fill <= tb_empty;
      group_nonzero <= 1'b0;
      coded_groups <= 7'd0;
      last_position <= 10'd0;
    end else if (walk_fire) begin
      walk_word <= walk_word + 8'd1;
      if (coding) begin
        walk_state <= step_state[4];
      end
      skipping <= skip_now | (skipping & ~group_end);
      zero_fill <= zero_fill | found_now;
      group_nonzero <= ~group_end & (group_nonzero | beat_nonzero);
      if (group_end & group_coded) begin
        coded_groups <= coded_groups + 7'd1;
      end
      if (found_now) begin
        last_position <= {walk_word, found_index};
      end
    end
  end

  // Register the level beat
  always @(posedge clk) begin
    if (reset) begin
      lvl_valid <= 1'b0;
    end else if (walk_fire) begin
      lvl_valid <= 1'b1;
    end else if (lvl_ready) begin
      lvl_valid <= 1'b0;
    end
  end

  always @(posedge walk_clk) begin
    if (walk_fire) begin
      lvl_data <= beat;
    end
  end

  // Reset the last flag, since it leaves the block as a control output
  always @(posedge clk) begin
    if (reset) begin
      lvl_last <= 1'b0;
    end else if (walk_fire) begin
      lvl_last <= final_word;
    end
  end

  // Offer the summary once the last beat is taken
  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else if (lvl_valid & lvl_ready & lvl_last) begin
      sum_valid <= 1'b1;
    end else if (sum_ready) begin
      sum_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      tb_busy <= 1'b0;
    end else if (tb_start) begin
      tb_busy <= 1'b1;
    end else if (sum_valid & sum_ready) begin
      tb_busy <= 1'b0;
    end
  end

  assign sum_data = {6'd0, block_cost, coded_groups, empty_block, last_position, block_tag};

endmodule
