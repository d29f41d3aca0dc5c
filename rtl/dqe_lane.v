// Trellis lane

module dqe_lane (
  input  wire         clk,
  input  wire         reset,
  input  wire         gate_force,
  input  wire         scan_en,
  input  wire         blk_start,
  input  wire [60:0]  blk_header,
  input  wire         wr_valid,
  input  wire [7:0]   wr_addr,
  input  wire [63:0]  wr_data,
  input  wire         wr_last,
  output wire         lane_free,
  output wire         rate_req,
  output wire [2:0]   rate_class,
  output wire [11:0]  rate_lambda,
  input  wire         rate_we,
  input  wire [4:0]   rate_word,
  input  wire [63:0]  rate_value,
  input  wire         rate_last,
  output wire         rate_pending,
  output wire         lvl_valid,
  input  wire         lvl_ready,
  output wire [63:0]  lvl_data,
  output wire         lvl_last,
  output wire         sum_valid,
  input  wire         sum_ready,
  output wire [63:0]  sum_data
);

  // Block slots, one per coefficient buffer
  reg  [1:0]  accepted;
  reg  [1:0]  filled;
  reg  [60:0] header0;
  reg  [60:0] header1;
  reg         write_buf;
  reg         run_buf;
  reg         writing;
  reg         rates_ready;

  // Forward pass and traceback hand-off
  reg         busy;
  reg  [1:0]  size;
  reg  [11:0] step;
  reg  [15:0] scale;
  reg  [11:0] lambda;
  reg  [15:0] tag;
  reg         result_pending;
  reg         tb_start;
  reg         tb_owns;

  wire        tb_busy;
  wire        tb_mem_done;

  wire [60:0] head_header = run_buf ? header1 : header0;

  wire signed [11:0] loop_pos;
  wire        loop_active;
  wire        loop_first;
  wire        loop_skip;
  wire        loop_save;
  wire        pass_go = !busy && accepted[run_buf] && filled[run_buf] && rates_ready
                     && !result_pending && !tb_owns;
  wire        pass_end = busy && loop_pos == -12'sd11;
  wire        tb_go = result_pending && !tb_busy && !tb_start;

  // Offer a buffer and ask for rates
  assign lane_free = !writing && !accepted[write_buf];
  assign rate_req = accepted[run_buf] && !rates_ready;
  assign rate_class = head_header[4:2];
  assign rate_lambda = head_header[44:33];
  assign rate_pending = (accepted[run_buf] && !rates_ready) || accepted[!run_buf] || blk_start;

  // Track the blocks in the buffers
  always @(posedge clk) begin
    if (reset) begin
      accepted <= 2'b00;
      filled <= 2'b00;
      write_buf <= 1'b0;
      run_buf <= 1'b0;
      writing <= 1'b0;
      rates_ready <= 1'b0;
    end else begin
      if (blk_start) begin
        accepted[write_buf] <= 1'b1;
        writing <= 1'b1;
      end
      if (wr_valid && wr_last) begin
        filled[write_buf] <= 1'b1;
        writing <= 1'b0;
        write_buf <= !write_buf;
      end
      if (rate_we && rate_last) begin
        rates_ready <= 1'b1;
      end
      if (pass_end) begin
        accepted[run_buf] <= 1'b0;
        filled[run_buf] <= 1'b0;
        run_buf <= !run_buf;
        rates_ready <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (blk_start && !write_buf) begin
      header0 <= blk_header;
    end
    if (blk_start && write_buf) begin
      header1 <= blk_header;
    end
    if (pass_go) begin
      size <= head_header[1:0];
      step <= head_header[16:5];
      scale <= head_header[32:17];
      lambda <= head_header[44:33];
      tag <= head_header[60:45];
    end
  end

  // Run the forward pass, then hand the survivor memory to the traceback
  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      result_pending <= 1'b0;
      tb_start <= 1'b0;
      tb_owns <= 1'b0;
    end else begin
      if (pass_go) begin
        busy <= 1'b1;
      end
      if (pass_end) begin
        busy <= 1'b0;
        result_pending <= 1'b1;
      end
      tb_start <= tb_go;
      if (tb_go) begin
        result_pending <= 1'b0;
        tb_owns <= 1'b1;
      end
      if (tb_mem_done) begin
        tb_owns <= 1'b0;
      end
    end
  end

  // Clock gates
  wire pass_clk;

  dqe_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (busy || gate_force),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  // Rate flops, one gate a word, clocked on its load
  wire [1919:0] rates;

  genvar w;
  generate
    for (w = 0; w < 30; w = w + 1) begin : gen_rate
      wire       rate_clk;
      reg [63:0] entries;

      dqe_clock_gate u_rate_gate (
        .clk         (clk),
        .enable      ((rate_we && rate_word == w) || gate_force),
        .test_enable (scan_en),
        .gclk        (rate_clk)
      );

      always @(posedge rate_clk) begin
        entries <= rate_value;
      end

      assign rates[64 * w +: 64] = entries;
    end
  endgenerate

  // Positions
  wire        read_enable;
  wire [7:0]  read_addr;
  wire        capture;
  wire [1:0]  select;
  wire        group_flag;
  wire [19:0] taps;

  dqe_lane_position u_position (
    .clk         (clk),
    .reset       (reset),
    .load        (pass_go),
    .run         (busy),
    .size        (pass_go ? head_header[1:0] : size),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .capture     (capture),
    .select      (select),
    .group_flag  (group_flag),
    .taps        (taps),
    .loop_pos    (loop_pos),
    .loop_active (loop_active),
    .loop_first  (loop_first),
    .loop_skip   (loop_skip),
    .loop_save   (loop_save)
  );

  // Coefficient buffers
  wire [63:0] coef_rdata0;
  wire [63:0] coef_rdata1;
  wire        write0 = wr_valid && !write_buf;
  wire        write1 = wr_valid && write_buf;
  wire        read0 = read_enable && !run_buf;
  wire        read1 = read_enable && run_buf;

  dqe_sram_256x64 u_coef_mem0 (
    .clk   (clk),
    .ce    (write0 || read0),
    .we    (write0),
    .addr  (write0 ? wr_addr : read_addr),
    .wdata (wr_data),
    .rdata (coef_rdata0)
  );

  dqe_sram_256x64 u_coef_mem1 (
    .clk   (clk),
    .ce    (write1 || read1),
    .we    (write1),
    .addr  (write1 ? wr_addr : read_addr),
    .wdata (wr_data),
    .rdata (coef_rdata1)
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

  always @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(write0 && read0) && !(write1 && read1));
    end
  end

  // Candidates and edge costs
  wire [607:0] even_costs;
  wire [575:0] odd_costs;
  wire [17:0]  zero_run;
  wire [17:0]  start_even;
  wire [17:0]  start_odd;
  wire [11:0]  base_level;
  wire         sign;
  wire [1:0]   even_clip;
  wire [1:0]   odd_clip;

  dqe_lane_front u_front (
    .clk        (pass_clk),
    .word_in    (run_buf ? coef_rdata1 : coef_rdata0),
    .capture    (capture),
    .select     (select),
    .group_flag (group_flag),
    .step       (step),
    .scale      (scale),
    .lambda     (lambda),
    .rates      (rates),
    .even_costs (even_costs),
    .odd_costs  (odd_costs),
    .zero_run   (zero_run),
    .start_even (start_even),
    .start_odd  (start_odd),
    .base_level (base_level),
    .sign       (sign),
    .even_clip  (even_clip),
    .odd_clip   (odd_clip)
  );

  // Last position of the block
  wire [9:0] last_pos = size == 2'd0 ? 10'd15 : size == 2'd1 ? 10'd63 : size == 2'd2 ? 10'd255 : 10'd1023;

  // Add, compare, select
  wire [47:0]  start_costs;
  wire [1:0]   start_clamped;
  wire [191:0] skip_costs;
  wire [7:0]   skip_valid;
  wire [7:0]   skip_clamped;
  wire [191:0] state_costs;
  wire [7:0]   state_valid;
  wire [17:0]  decisions;
  wire [7:0]   skip_taken;

  dqe_lane_trellis u_trellis (
    .clk           (clk),
    .reset         (reset),
    .gate_force    (gate_force),
    .scan_en       (scan_en),
    .active        (loop_active),
    .first         (loop_first),
    .skip_here     (loop_skip),
    .save          (loop_save),
    .taps          (taps),
    .even_costs    (even_costs),
    .odd_costs     (odd_costs),
    .even_clip     (even_clip),
    .odd_clip      (odd_clip),
    .start_costs   (start_costs),
    .start_clamped (start_clamped),
    .skip_costs    (skip_costs),
    .skip_valid    (skip_valid),
    .skip_clamped  (skip_clamped),
    .state_costs   (state_costs),
    .state_valid   (state_valid),
    .decisions     (decisions),
    .skip_taken    (skip_taken)
  );

  // Start and skip candidates, final choice
  wire [2:0]  final_state;
  wire        final_empty;
  wire [23:0] final_cost;

  dqe_last_search u_search (
    .clk           (pass_clk),
    .reset         (reset),
    .loop_pos      (loop_pos),
    .last_pos      (last_pos),
    .size          (size),
    .lambda        (lambda),
    .rates         (rates),
    .zero_run      (zero_run),
    .start_even    (start_even),
    .start_odd     (start_odd),
    .state_costs   (state_costs),
    .state_valid   (state_valid),
    .start_costs   (start_costs),
    .start_clamped (start_clamped),
    .skip_costs    (skip_costs),
    .skip_valid    (skip_valid),
    .skip_clamped  (skip_clamped),
    .final_state   (final_state),
    .empty         (final_empty),
    .final_cost    (final_cost)
  );

  // Survivor records
  wire         record_write;
  wire [7:0]   record_addr;
  wire [127:0] record_data;
  wire         surv_ce;
  wire [7:0]   surv_addr;
  wire [127:0] surv_rdata;

  dqe_lane_record u_record (
    .clk        (pass_clk),
    .reset      (reset),
    .active     (loop_active),
    .loop_pos   (loop_pos[9:0]),
    .base_level (base_level),
    .sign       (sign),
    .decisions  (decisions),
    .skip_taken (skip_taken),
    .write      (record_write),
    .addr       (record_addr),
    .data       (record_data)
  );

  dqe_sram_256x128 u_surv_mem (
    .clk   (clk),
    .ce    (record_write || surv_ce),
    .we    (record_write),
    .addr  (record_write ? record_addr : surv_addr),
    .wdata (record_data),
    .rdata (surv_rdata)
  );

  always @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(record_write && surv_ce));
    end
  end

  // Traceback
  dqe_traceback u_traceback (
    .clk         (clk),
    .reset       (reset),
    .gate_force  (gate_force),
    .scan_en     (scan_en),
    .tb_start    (tb_start),
    .tb_size     (size),
    .tb_state    (final_state),
    .tb_empty    (final_empty),
    .tb_cost     (final_cost),
    .tb_tag      (tag),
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

endmodule
