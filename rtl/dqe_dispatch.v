// Coefficient input and dispatch

module dqe_dispatch #(
  parameter LANES = 4
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               gate_force,
  input  wire               scan_en,

  input  wire               coef_valid,
  output wire               coef_ready,
  input  wire               coef_head,
  input  wire [127:0]       coef_data,

  input  wire               hold,
  input  wire               table_wait,
  input  wire [LANES-1:0]   lane_free,

  output reg  [LANES-1:0]   blk_start,
  output reg  [60:0]        blk_header,
  output reg  [LANES-1:0]   wr_valid,
  output reg  [7:0]         wr_addr,
  output reg  [63:0]        wr_data,
  output reg                wr_last,

  output wire               order_push,
  output wire [2:0]         order_lane,
  output wire               blk_accepted
);

  reg             ready;
  reg             in_block;
  reg             second_half;
  reg             last_beat;
  reg  [6:0]      beat;
  reg  [6:0]      beat_final;
  reg  [2:0]      lane;
  reg  [2:0]      last_lane;
  reg             header_taken;
  reg  [1:0]      tail;
  reg  [2:0]      next_lane;
  reg             any_free;
  reg  [63:0]     high_word;

  reg  [2:0]      pick;
  reg             pick_found;
  reg  [3:0]      slot;
  reg  [LANES-1:0] open_mask;
  reg  [LANES-1:0] candidates;
  integer         step;
  integer         index;

  wire            fire;
  wire            fire_header;
  wire            fire_beat;
  wire [1:0]      size;
  wire            header_ok;
  wire            data_clk;
  wire            header_clk;

  // Accept on the gated ready
  assign fire = coef_valid & ready & ~gate_force;
  assign fire_header = fire & ~in_block & coef_head;
  assign fire_beat = fire & in_block;
  assign size = coef_data[1:0];

  // Mask the lane being written
  // A lane may report lane_free for a few cycles after its block starts, so the
  // lane written last stays out of the choice until two cycles after wr_last.
  always @* begin
    for (index = 0; index < LANES; index = index + 1) begin
      open_mask[index] = (in_block | second_half | (tail != 2'd0)) & (lane == index[2:0]);
    end
    candidates = lane_free & ~open_mask;
  end

  // Choose the next free lane after the last one
  always @* begin
    pick = last_lane;
    pick_found = 1'b0;
    for (step = LANES; step >= 1; step = step - 1) begin
      slot = {1'b0, last_lane} + step[3:0];
      if (slot >= LANES[3:0]) begin
        slot = slot - LANES[3:0];
      end
      for (index = 0; index < LANES; index = index + 1) begin
        if (candidates[index] & (slot == index[3:0])) begin
          pick = slot[2:0];
          pick_found = 1'b1;
        end
      end
    end
  end

  // Register the choice
  always @(posedge clk) begin
    if (reset) begin
      next_lane <= 3'd0;
      any_free <= 1'b0;
    end else begin
      next_lane <= pick;
      any_free <= pick_found;
    end
  end

  // Ready for the next beat
  assign header_ok = any_free & ~hold & ~table_wait;

  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else if (fire_header) begin
      ready <= 1'b1;
    end else if (fire_beat) begin
      ready <= 1'b0;
    end else begin
      ready <= in_block | header_ok;
    end
  end

  assign coef_ready = ready;

  // Track the block
  always @(posedge clk) begin
    if (reset) begin
      in_block <= 1'b0;
      second_half <= 1'b0;
      last_beat <= 1'b0;
      beat <= 7'd0;
      beat_final <= 7'd0;
      lane <= 3'd0;
      last_lane <= LANES[2:0] - 3'd1;
      tail <= 2'd0;
    end else begin
      second_half <= fire_beat;
      if (fire_header) begin
        in_block <= 1'b1;
        beat <= 7'd0;
        beat_final <= (7'd2 << {size, 1'b0}) - 7'd1;
        lane <= next_lane;
        last_lane <= next_lane;
      end else if (fire_beat) begin
        beat <= beat + 7'd1;
        last_beat <= beat == beat_final;
        if (beat == beat_final) begin
          in_block <= 1'b0;
        end
      end
      if (second_half & last_beat) begin
        tail <= 2'd2;
      end else if (tail != 2'd0) begin
        tail <= tail - 2'd1;
      end
    end
  end

  // Start the chosen lane
  always @(posedge clk) begin
    if (reset) begin
      blk_start <= {LANES{1'b0}};
      header_taken <= 1'b0;
    end else begin
      for (index = 0; index < LANES; index = index + 1) begin
        blk_start[index] <= fire_header & (next_lane == index[2:0]);
      end
      header_taken <= fire_header;
    end
  end

  assign order_push = header_taken;
  assign order_lane = lane;
  assign blk_accepted = header_taken;

  // Gate the header register
  dqe_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (fire_header | gate_force),
    .test_enable (scan_en),
    .gclk        (header_clk)
  );

  always @(posedge header_clk) begin
    blk_header <= coef_data[60:0];
  end

  // Write the low word, then the high word
  always @(posedge clk) begin
    if (reset) begin
      wr_valid <= {LANES{1'b0}};
      wr_addr <= 8'd0;
      wr_last <= 1'b0;
    end else begin
      for (index = 0; index < LANES; index = index + 1) begin
        wr_valid[index] <= (fire_beat | second_half) & (lane == index[2:0]);
      end
      wr_last <= 1'b0;
      if (fire_beat) begin
        wr_addr <= {beat, 1'b0};
      end else if (second_half) begin
        wr_addr <= {beat - 7'd1, 1'b1};
        wr_last <= last_beat;
      end
    end
  end

  // Gate the data registers
  dqe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fire_beat | second_half | gate_force),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always @(posedge data_clk) begin
    wr_data <= second_half ? high_word : coef_data[63:0];
    high_word <= coef_data[127:64];
  end

endmodule
