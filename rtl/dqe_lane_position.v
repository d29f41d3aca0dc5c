// Lane position unit

module dqe_lane_position (
  input  wire               clk,
  input  wire               reset,
  input  wire               load,
  input  wire               run,
  input  wire [1:0]         size,
  output wire               read_enable,
  output reg  [7:0]         read_addr,
  output reg                capture,
  output reg  [1:0]         select,
  output reg                group_flag,
  output reg  [19:0]        taps,
  output reg  signed [11:0] loop_pos,
  output reg                loop_active,
  output reg                loop_first,
  output reg                loop_skip,
  output reg                loop_save
);

  // Stage of the loop behind the fetch stage
  localparam signed [11:0] LOOP_STAGE = 12'sd13;

  reg  signed [11:0] pos;
  reg  [9:0]         last;

  wire signed [11:0] flag_pos = pos + 12'sd9;
  wire signed [11:0] tap_pos = pos + 12'sd11;

  // Find the last position of the block
  always @(*) begin
    case (size)
      2'd0:    last = 10'd15;
      2'd1:    last = 10'd63;
      2'd2:    last = 10'd255;
      default: last = 10'd1023;
    endcase
  end

  // Count positions at the fetch stage and the loop
  wire signed [11:0] last_signed = {2'b00, last};
  wire signed [11:0] loop_next = load ? last_signed + LOOP_STAGE : run ? loop_pos - 12'sd1 : loop_pos;

  always @(posedge clk) begin
    if (reset) begin
      pos <= -12'sd64;
      loop_pos <= -12'sd64;
    end else begin
      loop_pos <= loop_next;
      if (load) begin
        pos <= last_signed;
      end else if (run) begin
        pos <= pos - 12'sd1;
      end
    end
  end

  // Decode the loop controls from the next loop position
  // They feed the loop's selects and clock gates, so they leave registers rather than the count.
  wire next_active = !loop_next[11] && loop_next <= last_signed;

  always @(posedge clk) begin
    if (reset) begin
      loop_active <= 1'b0;
      loop_first <= 1'b0;
      loop_skip <= 1'b0;
      loop_save <= 1'b0;
    end else begin
      loop_active <= next_active;
      loop_first <= loop_next == last_signed;
      loop_skip <= next_active && loop_next[3:0] == 4'd0 && loop_next != 12'sd0;
      loop_save <= next_active && loop_next[3:0] == 4'd15;
    end
  end

  // Read one coefficient word for four positions
  assign read_enable = run && !pos[11] && pos[1:0] == 2'd3;

  always @(*) begin
    case (size)
      2'd0:    read_addr = {6'd0, pos[3:2]};
      2'd1:    read_addr = {4'd0, pos[5], pos[3:2], pos[4]};
      2'd2:    read_addr = {2'd0, pos[7:6], pos[3:2], pos[5:4]};
      default: read_addr = {pos[9:7], pos[3:2], pos[6:4]};
    endcase
  end

  // Locate the neighbors of the next loop position
  reg tap_right_last;
  reg tap_down_last;

  always @(*) begin
    case (size)
      2'd0: begin
        tap_right_last = 1'b1;
        tap_down_last = 1'b1;
      end
      2'd1: begin
        tap_right_last = tap_pos[4];
        tap_down_last = tap_pos[5];
      end
      2'd2: begin
        tap_right_last = &tap_pos[5:4];
        tap_down_last = &tap_pos[7:6];
      end
      default: begin
        tap_right_last = &tap_pos[6:4];
        tap_down_last = &tap_pos[9:7];
      end
    endcase
  end

  wire [1:0] tap_x = tap_pos[1:0];
  wire [1:0] tap_y = tap_pos[3:2];
  wire       x_inner = tap_x != 2'd3;
  wire       y_inner = tap_y != 2'd3;
  wire       x_right = !x_inner && !tap_right_last;
  wire       y_down = !y_inner && !tap_down_last;
  wire [2:0] far_size = {size == 2'd3, size == 2'd2, size == 2'd1};

  wire [19:0] next_taps;

  assign next_taps[0] = x_inner;
  assign next_taps[1] = x_right;
  assign next_taps[2] = !tap_x[1];
  assign next_taps[3] = tap_x[1] && !tap_right_last;
  assign next_taps[4] = y_inner;
  assign next_taps[7:5] = far_size & {3{y_down}};
  assign next_taps[8] = !tap_y[1];
  assign next_taps[11:9] = far_size & {3{tap_y[1] && !tap_down_last}};
  assign next_taps[12] = x_inner && y_inner;
  assign next_taps[13] = x_right && y_inner;
  assign next_taps[16:14] = far_size & {3{x_inner && y_down}};
  assign next_taps[19:17] = far_size & {3{x_right && y_down}};

  // Register the per-stage controls
  always @(posedge clk) begin
    capture <= read_enable;
    select <= pos[1:0] + 2'd1;
    group_flag <= flag_pos[3:0] == 4'd15 && flag_pos[9:4] != 6'd0 && !flag_pos[11];
    taps <= next_taps;
  end

endmodule
