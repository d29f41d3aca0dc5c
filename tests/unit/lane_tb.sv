// Lane testbench

module lane_tb;

  localparam MAX_BEATS = 65536;

  reg clk = 1'b0;
  always #5 clk = !clk;

  reg         reset = 1'b1;
  reg         gate_force = 1'b1;
  reg         blk_start = 1'b0;
  reg  [60:0] blk_header = 61'd0;
  reg         wr_valid = 1'b0;
  reg  [7:0]  wr_addr = 8'd0;
  reg  [63:0] wr_data = 64'd0;
  reg         wr_last = 1'b0;
  reg         rate_we = 1'b0;
  reg  [4:0]  rate_word = 5'd0;
  reg  [63:0] rate_value = 64'd0;
  reg         rate_last = 1'b0;
  reg         lvl_ready = 1'b0;
  reg         sum_ready = 1'b0;

  wire        lane_free;
  wire        rate_req;
  wire [2:0]  rate_class;
  wire [11:0] rate_lambda;
  wire        rate_pending;
  wire        lvl_valid;
  wire [63:0] lvl_data;
  wire        lvl_last;
  wire        sum_valid;
  wire [63:0] sum_data;

  dqe_lane u_lane (
    .clk          (clk),
    .reset        (reset),
    .gate_force   (gate_force),
    .scan_en      (1'b0),
    .blk_start    (blk_start),
    .blk_header   (blk_header),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .lane_free    (lane_free),
    .rate_req     (rate_req),
    .rate_class   (rate_class),
    .rate_lambda  (rate_lambda),
    .rate_we      (rate_we),
    .rate_word    (rate_word),
    .rate_value   (rate_value),
    .rate_last    (rate_last),
    .rate_pending (rate_pending),
    .lvl_valid    (lvl_valid),
    .lvl_ready    (lvl_ready),
    .lvl_data     (lvl_data),
    .lvl_last     (lvl_last),
    .sum_valid    (sum_valid),
    .sum_ready    (sum_ready),
    .sum_data     (sum_data)
  );

  // Case files
  reg [128:0] beats [0:MAX_BEATS-1];
  reg [64:0]  levels [0:MAX_BEATS-1];
  reg [63:0]  summaries [0:4095];
  reg [63:0]  rates_a [0:511];
  reg [63:0]  rates_b [0:511];
  reg [31:0]  counts [0:3];

  string case_dir;
  integer stall_percent;
  integer gap_percent;
  integer timeout_cycles;
  integer block_count;
  integer level_count;
  integer errors = 0;
  integer cycle = 0;

  // Split the input beats into blocks as dispatch does
  reg [60:0]  block_header [0:4095];
  integer     block_beat [0:4095];

  task automatic find_blocks;
    integer beat;
    integer count;
    begin
      beat = 0;
      count = 0;
      while (beat < counts[0]) begin
        if (beats[beat][128]) begin
          block_header[count] = beats[beat][60:0];
          block_beat[count] = beat + 1;
          beat = beat + 1 + (2 << (2 * beats[beat][1:0]));
          count = count + 1;
        end else begin
          beat = beat + 1;
        end
      end
      if (count != block_count) begin
        $fatal(1, "LANE FAIL: input holds %0d blocks, summary.hex %0d", count, block_count);
      end
    end
  endtask

  initial begin
    integer file;
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/directed";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("timeout=%d", timeout_cycles)) begin
      timeout_cycles = 2000000;
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/input.hex"}, beats, 0, counts[0] - 1);
    $readmemh({case_dir, "/levels.hex"}, levels, 0, counts[1] - 1);
    $readmemh({case_dir, "/summary.hex"}, summaries, 0, counts[2] - 1);
    $readmemh({case_dir, "/rates_a.hex"}, rates_a);
    file = $fopen({case_dir, "/rates_b.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({case_dir, "/rates_b.hex"}, rates_b);
    end else begin
      rates_b = rates_a;
    end
    block_count = counts[2];
    level_count = counts[1];
    find_blocks();
    $display("lane: case %s, %0d blocks, %0d level beats, stall %0d%%, gap %0d%%",
             case_dir, block_count, level_count, stall_percent, gap_percent);
  end

  // Release the reset, then the gate force, as the synchronizer does.
  // Every input changes at the falling edge, because a gated clock in the
  // simulator can fire after inputs that change at the rising edge.
  initial begin
    repeat (8) @(negedge clk);
    reset <= 1'b0;
    @(negedge clk);
    gate_force <= 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == timeout_cycles) begin
      $fatal(1, "LANE FAIL: time-out after %0d cycles", cycle);
    end
  end

  // Send headers and coefficient words
  initial begin
    integer block;
    integer word;
    integer words;
    integer beat;
    @(negedge reset);
    repeat (4) @(negedge clk);
    for (block = 0; block < block_count; block = block + 1) begin
      while (!lane_free) @(negedge clk);
      blk_start <= 1'b1;
      blk_header <= block_header[block];
      @(negedge clk);
      blk_start <= 1'b0;
      blk_header <= {$urandom, $urandom};
      words = 4 << (2 * block_header[block][1:0]);
      for (word = 0; word < words; word = word + 1) begin
        while ($urandom_range(99) < gap_percent) begin
          wr_valid <= 1'b0;
          @(negedge clk);
        end
        beat = block_beat[block] + word / 2;
        wr_valid <= 1'b1;
        wr_addr <= word[7:0];
        wr_data <= word[0] ? beats[beat][127:64] : beats[beat][63:0];
        wr_last <= word == words - 1;
        @(negedge clk);
      end
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      wr_data <= {$urandom, $urandom};
    end
  end

  // Scale and load the rates of each block in order
  function automatic [63:0] scaled_word(input integer block, input integer word);
    reg [63:0] image_word;
    reg [23:0] product;
    integer i;
    integer index;
    begin
      index = (block_header[block][4] ? 256 : 0) + block_header[block][3:2] * 64 + word;
      image_word = block >= counts[3] ? rates_b[index] : rates_a[index];
      for (i = 0; i < 4; i = i + 1) begin
        product = {12'd0, image_word[16 * i +: 12]} * {12'd0, block_header[block][44:33]};
        scaled_word[16 * i +: 16] = product[23:8];
      end
    end
  endfunction

  initial begin
    integer block;
    integer word;
    @(negedge reset);
    for (block = 0; block < block_count; block = block + 1) begin
      while (!rate_req) @(negedge clk);
      if (rate_class != block_header[block][4:2] || rate_lambda != block_header[block][44:33]) begin
        $display("LANE FAIL: rate request of block %0d names class %0d lambda %0d", block, rate_class,
                 rate_lambda);
        errors = errors + 1;
      end
      repeat (3) @(negedge clk);
      for (word = 0; word < 30; word = word + 1) begin
        while ($urandom_range(99) < gap_percent) begin
          rate_we <= 1'b0;
          @(negedge clk);
        end
        rate_we <= 1'b1;
        rate_word <= word[4:0];
        rate_value <= scaled_word(block, word);
        rate_last <= word == 29;
        @(negedge clk);
      end
      rate_we <= 1'b0;
      rate_last <= 1'b0;
      if (rate_req) begin
        $display("LANE FAIL: rate_req still high the cycle after the last rate word of block %0d", block);
        errors = errors + 1;
      end
    end
  end

  // Print the state costs of one block in the model's trace format
  integer trace_block = -1;
  integer pass_count = 0;
  integer trace_state;

  initial begin
    if (!$value$plusargs("trace=%d", trace_block)) begin
      trace_block = -1;
    end
  end

  always @(posedge clk) begin
    if (u_lane.pass_end) begin
      pass_count <= pass_count + 1;
    end
    if (pass_count == trace_block && u_lane.busy && u_lane.loop_pos <= $signed({2'b00, u_lane.last_pos}) - 1
        && u_lane.loop_pos >= -1) begin
      $write("pos %03h valid %02h tracker %08h\n  cost", u_lane.loop_pos + 1, u_lane.state_valid,
             u_lane.u_search.tracker);
      for (trace_state = 0; trace_state < 8; trace_state = trace_state + 1) begin
        $write(" %06h", u_lane.state_costs[24 * trace_state +: 24]);
      end
      $write("\n");
    end
  end

  // Check level beats and summaries
  integer level_index = 0;
  integer summary_index = 0;
  integer beat_in_block = 0;
  integer lane_pos;
  reg     blocks_done = 1'b0;

  always @(negedge clk) begin
    lvl_ready <= $urandom_range(99) >= stall_percent;
    sum_ready <= $urandom_range(99) >= stall_percent;
  end

  always @(posedge clk) begin
    if (lvl_valid && lvl_ready) begin
      if ({lvl_last, lvl_data} != levels[level_index] && errors == 0) begin
        for (lane_pos = 3; lane_pos >= 0; lane_pos = lane_pos - 1) begin
          if (lvl_data[16 * lane_pos +: 16] != levels[level_index][16 * lane_pos +: 16]) begin
            $display("LANE FAIL: block %0d beat %0d position %0d level %04h, expected %04h",
                     summary_index, beat_in_block, 4 * beat_in_block + lane_pos,
                     lvl_data[16 * lane_pos +: 16], levels[level_index][16 * lane_pos +: 16]);
          end
        end
        if (lvl_last != levels[level_index][64]) begin
          $display("LANE FAIL: block %0d beat %0d lvl_last %0d, expected %0d", summary_index,
                   beat_in_block, lvl_last, levels[level_index][64]);
        end
      end
      if ({lvl_last, lvl_data} != levels[level_index]) begin
        errors = errors + 1;
      end
      level_index = level_index + 1;
      beat_in_block = lvl_last ? 0 : beat_in_block + 1;
    end
    if (sum_valid && sum_ready) begin
      if (sum_data != summaries[summary_index]) begin
        if (errors == 0) begin
          $display("LANE FAIL: block %0d summary %016h, expected %016h", summary_index, sum_data,
                   summaries[summary_index]);
        end
        errors = errors + 1;
      end
      summary_index = summary_index + 1;
      if (summary_index % 32 == 0) begin
        $display("lane: %0d of %0d blocks checked at cycle %0d, %0d mismatches", summary_index,
                 block_count, cycle, errors);
      end
      if (summary_index == block_count) begin
        if (level_index != level_count) begin
          $display("LANE FAIL: %0d level beats, expected %0d", level_index, level_count);
          errors = errors + 1;
        end
        if (errors != 0) begin
          $fatal(1, "LANE FAIL: %0d mismatches in %0d blocks", errors, block_count);
        end
        $display("lane: %0d blocks, %0d level beats in %0d cycles", block_count, level_index, cycle);
        blocks_done <= 1'b1;
      end
    end
  end

  // Reset the idle lane, the gate override a cycle ahead of the reset
  // The loop and pass gates are closed in an idle lane, so the flops behind them
  // with a synchronous reset see it only through the override. They keep the
  // last block's values until then.
  function automatic [25:0] gated_reset_flops;
    begin
      gated_reset_flops = {u_lane.u_trellis.valid[7], u_lane.u_trellis.valid[6], u_lane.u_trellis.valid[5],
                           u_lane.u_trellis.valid[4], u_lane.u_trellis.valid[3], u_lane.u_trellis.valid[2],
                           u_lane.u_trellis.valid[1], u_lane.u_trellis.valid[0], u_lane.u_search.entry_valid,
                           u_lane.u_search.skip_valid, u_lane.u_record.record_active, u_lane.u_record.second};
    end
  endfunction

  initial begin
    reg [25:0] held;
    reg [25:0] cleared;
    wait (blocks_done);
    repeat (20) @(negedge clk);
    if (u_lane.busy || !lane_free) begin
      $fatal(1, "LANE FAIL: lane not idle after the last summary");
    end
    held = gated_reset_flops();
    $display("lane: idle reset, state valid %h, entry valid %h, skip valid %h, record active %b, second %b",
             held[25:18], held[17:10], held[9:2], held[1], held[0]);
    if (held == 26'd0) begin
      $fatal(1, "LANE FAIL: the idle lane holds nothing for the reset to clear");
    end
    gate_force <= 1'b1;
    @(negedge clk);
    reset <= 1'b1;
    repeat (4) @(negedge clk);
    cleared = gated_reset_flops();
    reset <= 1'b0;
    @(negedge clk);
    gate_force <= 1'b0;
    if (cleared != 26'd0) begin
      $fatal(1, "LANE FAIL: idle reset left state valid %h, entry valid %h, skip valid %h, record active %b, second %b",
             cleared[25:18], cleared[17:10], cleared[9:2], cleared[1], cleared[0]);
    end
    $display("LANE PASS: %0d blocks, %0d level beats in %0d cycles, idle reset clears the gated flops", block_count,
             level_index, cycle);
    $finish;
  end

endmodule
