// Output merge

module dqe_out_merge #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                gate_force,
  input  wire                scan_en,

  input  wire                order_push,
  input  wire [2:0]          order_lane,

  input  wire [LANES-1:0]    lane_lvl_valid,
  output reg  [LANES-1:0]    lane_lvl_ready,
  input  wire [64*LANES-1:0] lane_lvl_data,
  input  wire [LANES-1:0]    lane_lvl_last,
  input  wire [LANES-1:0]    lane_sum_valid,
  output reg  [LANES-1:0]    lane_sum_ready,
  input  wire [64*LANES-1:0] lane_sum_data,

  output reg                 lvl_valid,
  input  wire                lvl_ready,
  output reg  [63:0]         lvl_data,
  output reg                 lvl_last,
  output reg                 sum_valid,
  input  wire                sum_ready,
  output reg  [63:0]         sum_data,
  output reg                 blk_done
);

  // Each lane holds at most four blocks between header and summary: one in
  // traceback, one waiting for it, and one in each coefficient buffer.
  localparam DEPTH = 4 * LANES;
  localparam PTR_BITS = (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : 3;
  localparam LAST_INDEX = DEPTH - 1;
  localparam [PTR_BITS-1:0] LAST_SLOT = LAST_INDEX[PTR_BITS-1:0];
  localparam [PTR_BITS-1:0] ONE_SLOT = 1;

  reg  [2:0]      order [0:DEPTH-1];
  reg  [PTR_BITS-1:0] write_ptr;
  reg  [PTR_BITS-1:0] read_ptr;
  reg  [PTR_BITS:0]   count;
  reg  [2:0]      head;
  reg             head_valid;
  reg             summary_phase;
  reg             skid_valid;
  reg  [63:0]     skid_data;
  reg             skid_last;

  reg             in_valid;
  reg  [63:0]     in_data;
  reg             in_last;
  reg             in_sum_valid;
  reg  [63:0]     in_sum_data;
  integer         index;

  wire            take_head;
  wire            in_fire;
  wire            out_fire;
  wire            out_open;
  wire            sum_fire;
  wire            sum_take;
  wire            level_clk;
  wire            skid_clk;
  wire            sum_clk;

  // Keep the order of accepted headers
  assign take_head = ~head_valid & (count != {(PTR_BITS + 1){1'b0}});

  always @(posedge clk) begin
    if (order_push) begin
      order[write_ptr] <= order_lane;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_ptr <= {PTR_BITS{1'b0}};
      read_ptr <= {PTR_BITS{1'b0}};
      count <= {(PTR_BITS + 1){1'b0}};
    end else begin
      if (order_push) begin
        write_ptr <= (write_ptr == LAST_SLOT) ? {PTR_BITS{1'b0}} : write_ptr + ONE_SLOT;
      end
      if (take_head) begin
        read_ptr <= (read_ptr == LAST_SLOT) ? {PTR_BITS{1'b0}} : read_ptr + ONE_SLOT;
      end
      if (order_push & ~take_head) begin
        count <= count + {1'b0, ONE_SLOT};
      end else if (take_head & ~order_push) begin
        count <= count - {1'b0, ONE_SLOT};
      end
    end
  end

  // Hold the lane at the head
  always @(posedge clk) begin
    if (reset) begin
      head <= 3'd0;
      head_valid <= 1'b0;
      summary_phase <= 1'b0;
    end else begin
      if (take_head) begin
        head <= order[read_ptr];
        head_valid <= 1'b1;
      end else if (sum_fire) begin
        head_valid <= 1'b0;
      end
      if (out_fire & lvl_last) begin
        summary_phase <= 1'b1;
      end else if (sum_fire) begin
        summary_phase <= 1'b0;
      end
    end
  end

  // Select the head lane's streams
  always @* begin
    in_valid = 1'b0;
    in_data = 64'd0;
    in_last = 1'b0;
    in_sum_valid = 1'b0;
    in_sum_data = 64'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      lane_lvl_ready[index] = head_valid & ~summary_phase & ~skid_valid & (head == index[2:0]);
      lane_sum_ready[index] = head_valid & summary_phase & ~sum_valid & (head == index[2:0]);
      if (head == index[2:0]) begin
        in_valid = lane_lvl_valid[index];
        in_data = lane_lvl_data[64*index +: 64];
        in_last = lane_lvl_last[index];
        in_sum_valid = lane_sum_valid[index];
        in_sum_data = lane_sum_data[64*index +: 64];
      end
    end
  end

  // Level skid buffer
  // The lanes see a ready from flops only, and the output register takes the
  // skid entry first, so one beat a cycle passes while lvl_ready stays high.
  assign in_fire = in_valid & head_valid & ~summary_phase & ~skid_valid;
  assign out_fire = lvl_valid & lvl_ready & ~gate_force;
  assign out_open = ~lvl_valid | out_fire;

  always @(posedge clk) begin
    if (reset) begin
      lvl_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_open) begin
      lvl_valid <= skid_valid | in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  dqe_clock_gate u_level_gate (
    .clk         (clk),
    .enable      ((out_open & (skid_valid | in_fire)) | gate_force),
    .test_enable (scan_en),
    .gclk        (level_clk)
  );

  always @(posedge level_clk) begin
    lvl_data <= skid_valid ? skid_data : in_data;
    lvl_last <= skid_valid ? skid_last : in_last;
  end

  dqe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((~out_open & in_fire) | gate_force),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_last <= in_last;
  end

  // Summary after the last level beat has left
  assign sum_take = in_sum_valid & head_valid & summary_phase & ~sum_valid;
  assign sum_fire = sum_valid & sum_ready & ~gate_force;

  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      blk_done <= 1'b0;
    end else begin
      if (sum_take) begin
        sum_valid <= 1'b1;
      end else if (sum_fire) begin
        sum_valid <= 1'b0;
      end
      blk_done <= sum_fire;
    end
  end

  dqe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_take | gate_force),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always @(posedge sum_clk) begin
    sum_data <= in_sum_data;
  end

endmodule
