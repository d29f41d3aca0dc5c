// Survivor record writer

module dqe_lane_record (
  input  wire               clk,
  input  wire               reset,
  input  wire               active,
  input  wire signed [11:0] loop_pos,
  input  wire [11:0]        base_level,
  input  wire               sign,
  input  wire [17:0]        decisions,
  input  wire [7:0]         skip_taken,
  output reg                write,
  output reg  [7:0]         addr,
  output reg  [127:0]       data
);

  wire [31:0]  record = {1'b0, decisions, sign, base_level};
  wire         word_done = active && loop_pos[1:0] == 2'd0;
  wire         group_done = word_done && loop_pos[3:0] == 4'd0;
  wire         hold_word = word_done && loop_pos[3:0] == 4'd4;
  wire [7:0]   word_addr = loop_pos[9:2];

  reg  [95:0]  collect;
  reg  [127:0] held;
  reg          second;
  reg  [127:0] second_data;
  reg  [7:0]   second_addr;

  wire [127:0] word = {collect, record};

  // Place skip bit j in bit 31 of record 16g + j
  function [127:0] with_skips;
    input [127:0] value;
    input [3:0]   skips;
    begin
      with_skips = value | {skips[3], 31'd0, skips[2], 31'd0, skips[1], 31'd0, skips[0], 31'd0};
    end
  endfunction

  // Collect four records a word
  always @(posedge clk) begin
    if (active) begin
      collect <= word[95:0];
    end
    if (hold_word) begin
      held <= word;
    end
  end

  // Write each word, and both group-skip words after position 16g
  always @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
      second <= 1'b0;
    end else begin
      write <= (word_done && !hold_word) || second;
      second <= group_done;
    end
  end

  always @(posedge clk) begin
    if (group_done) begin
      data <= with_skips(held, skip_taken[7:4]);
      addr <= word_addr + 8'd1;
      second_data <= with_skips(word, skip_taken[3:0]);
      second_addr <= word_addr;
    end else if (word_done && !hold_word) begin
      data <= word;
      addr <= word_addr;
    end else if (second) begin
      data <= second_data;
      addr <= second_addr;
    end
  end

endmodule
