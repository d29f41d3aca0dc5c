// Survivor record writer

module dqe_lane_record (
  input  wire               clk,
  input  wire               reset,
  input  wire               active,
  input  wire [9:0]         loop_pos,
  input  wire [11:0]        base_level,
  input  wire               sign,
  input  wire [17:0]        decisions,
  input  wire [7:0]         skip_taken,
  output wire               write,
  output wire [7:0]         addr,
  output wire [127:0]       data
);

  // Register the decisions with their position before packing
  // The decisions settle late in the loop cycle, so they get a cycle of their own here.
  reg          record_active;
  reg  [9:0]   record_pos;
  reg  [11:0]  record_base;
  reg          record_sign;
  reg  [17:0]  record_decisions;
  reg  [7:0]   record_skips;

  always @(posedge clk) begin
    if (reset) begin
      record_active <= 1'b0;
    end else begin
      record_active <= active;
    end
  end

  always @(posedge clk) begin
    record_pos <= loop_pos;
    record_base <= base_level;
    record_sign <= sign;
    record_decisions <= decisions;
    record_skips <= skip_taken;
  end

  wire [31:0]  record = {1'b0, record_decisions, record_sign, record_base};
  wire         word_done = record_active && record_pos[1:0] == 2'd0;
  wire         group_done = word_done && record_pos[3:0] == 4'd0;
  wire         hold_word = word_done && record_pos[3:0] == 4'd4;
  wire [7:0]   word_addr = record_pos[9:2];

  reg  [95:0]  collect;
  reg  [127:0] held;
  reg          second;
  reg  [3:0]   held_skips;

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
    if (record_active) begin
      collect <= word[95:0];
    end
    if (hold_word) begin
      held <= word;
    end
    if (group_done) begin
      held_skips <= record_skips[7:4];
    end
  end

  // Write each word as it fills, and the held word in the cycle after position 16g
  always @(posedge clk) begin
    if (reset) begin
      second <= 1'b0;
    end else begin
      second <= group_done;
    end
  end

  // The cycle after position 16g sits in word 4g-1, so the held word 4g+1 is two words up
  assign write = (word_done && !hold_word) || second;
  assign addr = second ? word_addr + 8'd2 : word_addr;
  assign data = second ? with_skips(held, held_skips) : with_skips(word, group_done ? record_skips[3:0] : 4'd0);

endmodule
