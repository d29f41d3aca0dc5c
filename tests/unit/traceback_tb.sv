// Traceback unit bench

`timescale 1ns / 1ps

module traceback_tb;

  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_WORDS = 1 << 17;
  localparam int STALL_LIMIT = 4000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         tb_start = 1'b0;
  logic [1:0]   tb_size = '0;
  logic [2:0]   tb_state = '0;
  logic         tb_empty = 1'b0;
  logic [23:0]  tb_cost = '0;
  logic [15:0]  tb_tag = '0;
  logic         tb_busy;
  logic         tb_mem_done;
  logic         surv_ce;
  logic [7:0]   surv_addr;
  logic [127:0] surv_rdata;
  logic         lvl_valid;
  logic         lvl_ready = 1'b0;
  logic [63:0]  lvl_data;
  logic         lvl_last;
  logic         sum_valid;
  logic         sum_ready = 1'b0;
  logic [63:0]  sum_data;

  dqe_traceback dut (
    .clk         (clk),
    .reset       (reset),
    .gate_force  (reset),
    .scan_en     (1'b0),
    .tb_start    (tb_start),
    .tb_size     (tb_size),
    .tb_state    (tb_state),
    .tb_empty    (tb_empty),
    .tb_cost     (tb_cost),
    .tb_tag      (tb_tag),
    .tb_busy     (tb_busy),
    .tb_mem_done (tb_mem_done),
    .surv_ce     (surv_ce),
    .surv_addr   (surv_addr),
    .surv_rdata  (surv_rdata),
    .lvl_valid   (lvl_valid),
    .lvl_ready   (lvl_ready),
    .lvl_data    (lvl_data),
    .lvl_last    (lvl_last),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_data    (sum_data)
  );

  always #1 clk = ~clk;

  // Vectors
  logic [63:0]  block_params [0:MAX_BLOCKS-1];
  logic [127:0] words [0:MAX_WORDS-1];
  logic [64:0]  beats [0:MAX_WORDS-1];
  logic [63:0]  sums [0:MAX_BLOCKS-1];
  logic [127:0] surv_mem [0:255];

  int block_count;
  int errors = 0;
  int cycle = 0;

  // Bench state shared by driver and checker
  int  block_index = 0;
  int  word_base = 0;
  int  beat_base = 0;
  int  beat_index = 0;
  int  block_beats = 0;
  int  last_word = 0;
  int  mode = 0;
  int  mem_done_count = 0;
  int  read_count = 0;
  int  start_cycle = 0;
  int  previous_beat_cycle = 0;
  int  worst_latency = 0;
  bit  block_open = 1'b0;
  bit  block_done = 1'b0;
  int  reset_block = -1;
  bit  reset_tested = 1'b0;
  bit  memory_released = 1'b0;
  bit  hold_lvl = 1'b0;
  bit  hold_sum = 1'b0;
  logic [64:0] held_beat;
  logic [63:0] held_sum;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d block %0d: %s", cycle, block_index, message);
    end
  endtask

  // Survivor memory, garbage on the read port in any cycle that follows no read
  always @(posedge clk) begin
    if (surv_ce) begin
      surv_rdata <= surv_mem[surv_addr];
    end else begin
      surv_rdata <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Ready patterns by mode
  always @(posedge clk) begin
    case (mode)
      0: lvl_ready <= 1'b1;
      1: lvl_ready <= ($urandom % 2) == 0;
      2: lvl_ready <= ($urandom % 10) != 0;
      default: lvl_ready <= ($urandom % 5) == 0;
    endcase
    case (mode)
      0: sum_ready <= 1'b1;
      1: sum_ready <= ($urandom % 2) == 0;
      2: sum_ready <= ($urandom % 4) != 0;
      default: sum_ready <= ($urandom % 6) == 0;
    endcase
  end

  // Check the survivor port
  always @(posedge clk) begin
    if (!reset && surv_ce) begin
      read_count++;
      if (!block_open) begin
        fail("survivor read outside a traceback");
      end
      if (memory_released) begin
        fail("survivor read after tb_mem_done");
      end
      if (int'(surv_addr) > last_word) begin
        fail($sformatf("survivor read of word %0d beyond the block", surv_addr));
      end
    end
    if (!reset && tb_mem_done) begin
      mem_done_count++;
      memory_released = 1'b1;
      for (int w = 0; w < 256; w++) begin
        surv_mem[w] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Check the level and summary streams
  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      if (hold_lvl && (!lvl_valid || {lvl_last, lvl_data} != held_beat)) begin
        fail("level beat changed while it waited");
      end
      if (hold_sum && (!sum_valid || sum_data != held_sum)) begin
        fail("summary changed while it waited");
      end
      hold_lvl <= lvl_valid && !lvl_ready;
      hold_sum <= sum_valid && !sum_ready;
      held_beat <= {lvl_last, lvl_data};
      held_sum <= sum_data;

      if (block_open && !tb_start && !tb_busy) begin
        fail("tb_busy low during a traceback");
      end
      if (lvl_valid && sum_valid) begin
        fail("level beat and summary offered together");
      end
      if ((lvl_valid || sum_valid) && !block_open) begin
        fail("output offered with no block started");
      end

      if (lvl_valid && lvl_ready) begin
        if (beat_index == 0 && mode == 0 && cycle - start_cycle > worst_latency) begin
          worst_latency = cycle - start_cycle;
        end
        if (beat_index >= block_beats) begin
          fail("level beat beyond the block");
        end else if ({lvl_last, lvl_data} !== beats[beat_base + beat_index]) begin
          fail($sformatf("beat %0d got %0h_%016h expected %0h_%016h", beat_index,
                         lvl_last, lvl_data, beats[beat_base + beat_index][64],
                         beats[beat_base + beat_index][63:0]));
        end
        if (beat_index > 0 && mode == 0 && cycle != previous_beat_cycle + 1) begin
          fail($sformatf("gap before beat %0d with no backpressure", beat_index));
        end
        previous_beat_cycle = cycle;
        beat_index++;
      end

      if (sum_valid && sum_ready) begin
        if (beat_index != block_beats) begin
          fail($sformatf("summary after %0d of %0d beats", beat_index, block_beats));
        end
        if (sum_data !== sums[block_index]) begin
          fail($sformatf("summary got %016h expected %016h", sum_data, sums[block_index]));
        end
        if (mem_done_count != 1) begin
          fail($sformatf("tb_mem_done pulsed %0d times", mem_done_count));
        end
        if (block_params[block_index][5] && read_count != 0) begin
          fail("survivor read for an empty block");
        end
        block_done = 1'b1;
        block_open = 1'b0;
      end
    end else begin
      hold_lvl <= 1'b0;
      hold_sum <= 1'b0;
    end
  end

  // Load one block into the survivor memory and start it
  task automatic start_block();
    logic [63:0] params;
    @(negedge clk);
    params = block_params[block_index];
    block_beats = 4 << (2 * params[1:0]);
    last_word = block_beats - 1;
    for (int w = 0; w < block_beats; w++) begin
      surv_mem[w] = words[word_base + w];
    end
    mode = $urandom % 4;
    beat_index = 0;
    mem_done_count = 0;
    read_count = 0;
    memory_released = 1'b0;
    block_done = 1'b0;
    tb_size = params[1:0];
    tb_state = params[4:2];
    tb_empty = params[5];
    tb_cost = params[29:6];
    tb_tag = params[45:30];
    tb_start = 1'b1;
    block_open = 1'b1;
    start_cycle = cycle + 1;
    @(negedge clk);
    tb_start = 1'b0;
    tb_size = 2'($urandom);
    tb_state = 3'($urandom);
    tb_empty = 1'($urandom);
    tb_cost = 24'($urandom);
    tb_tag = 16'($urandom);
  endtask

  // Wait for the summary, or cut the block short with a reset
  task automatic finish_block(input bit cut);
    int quiet;
    int cut_at;
    quiet = 0;
    cut_at = 3 + ($urandom % (block_beats / 2 + 2));
    while (!block_done) begin
      @(negedge clk);
      quiet++;
      if (cut && quiet == cut_at) begin
        reset = 1'b1;
        repeat (2) @(negedge clk);
        reset = 1'b0;
        if (tb_busy || lvl_valid || sum_valid || tb_mem_done) begin
          fail("reset left the traceback busy");
        end
        block_open = 1'b0;
        reset_tested = 1'b1;
        $display("block %0d: reset after %0d beats, started again", block_index, beat_index);
        return;
      end
      if (quiet > STALL_LIMIT) begin
        fail("no summary in time");
        $display("TRACEBACK FAIL");
        $fatal(1, "stalled");
      end
    end
    @(negedge clk);
    if (tb_busy) begin
      fail("tb_busy high after the summary was taken");
    end
  endtask

  initial begin
    string dir;
    int seed;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/unit_traceback";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_params[b] = '0;
    end
    $readmemh({dir, "/blocks.hex"}, block_params);
    $readmemh({dir, "/words.hex"}, words);
    $readmemh({dir, "/beats.hex"}, beats);
    $readmemh({dir, "/sums.hex"}, sums);
    block_count = 0;
    while (block_count < MAX_BLOCKS && block_params[block_count][63]) begin
      block_count++;
    end
    if (block_count == 0) begin
      $display("no blocks in %s", dir);
      $display("TRACEBACK FAIL");
      $fatal(1, "no vectors");
    end
    $display("%0d blocks from %s", block_count, dir);
    for (int b = block_count - 1; b >= 3; b--) begin
      if (block_params[b][1:0] == 2'd3 && !block_params[b][5]) begin
        reset_block = b;
      end
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;

    while (block_index < block_count) begin
      repeat ($urandom % 3) @(negedge clk);
      start_block();
      finish_block(block_index == reset_block);
      if (block_index == reset_block && !block_done) begin
        reset_block = -1;
        continue;
      end
      word_base += block_beats;
      beat_base += block_beats;
      block_index++;
      if (block_index % 100 == 0) begin
        $display("%0d blocks checked, %0d errors", block_index, errors);
      end
    end

    $display("%0d blocks, %0d beats checked in %0d cycles, %0d errors", block_count, beat_base, cycle, errors);
    $display("worst latency from tb_start to the first beat with no backpressure: %0d cycles", worst_latency);
    if (!reset_tested) begin
      fail("no block was cut by a reset");
    end
    if (errors == 0) begin
      $display("TRACEBACK PASS");
      $finish;
    end else begin
      $display("TRACEBACK FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
