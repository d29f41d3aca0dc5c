// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;
  localparam real SAMPLE_AHEAD = 1.0;
  localparam int WALK_CYCLES = 64;
  localparam int MARGIN_CYCLES = 96;
  localparam int PROGRESS_CYCLES = 500;
  localparam int PRINTED_ERRORS = 4;

  // Functional inputs held quiet
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         coef_valid = 1'b0;
  logic         coef_head = 1'b0;
  logic [127:0] coef_data = '0;
  logic         lvl_ready = 1'b0;
  logic         sum_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;

  wire          coef_ready;
  wire          lvl_valid;
  wire          lvl_last;
  wire [63:0]   lvl_data;
  wire          sum_valid;
  wire [63:0]   sum_data;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [15:0]   scan_out;

  bistort_dqe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_head  (coef_head),
    .coef_data  (coef_data),
    .lvl_valid  (lvl_valid),
    .lvl_ready  (lvl_ready),
    .lvl_last   (lvl_last),
    .lvl_data   (lvl_data),
    .sum_valid  (sum_valid),
    .sum_ready  (sum_ready),
    .sum_data   (sum_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks on the same edges
  // A chain that leaves reg_clk for clk passes a lockup latch that is open while
  // reg_clk is low. It holds the last reg_clk flop's old value for the half period
  // after the common rising edge, so the first clk flop takes that value whichever
  // clock tree settles first. Aligned edges sit in the middle of the latch's
  // window of plus or minus half a period.
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  end

  int lengths [CHAINS];
  int longest;
  int total_cycles;
  logic [15:0] stream [];
  int checked [CHAINS];
  int errors [CHAINS];

  // Give the bits fed to every chain at one cycle
  // The walking one puts a chain's index into the phase of its ones, so two
  // chains of equal length that trade places are caught. The 0011 pattern fills
  // the rest and covers every chain several times over.
  function automatic logic [15:0] stream_word(int cycle);
    if (cycle < WALK_CYCLES)
      return 16'b1 << (cycle % CHAINS);
    return {CHAINS{cycle[1]}};
  endfunction

  initial begin
    bit missing;
    int value;
    int source_cycle;
    logic expected;
    logic actual;
    int failed_chains;

    // Read the chain lengths
    missing = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), value)) begin
        $display("chain %0d: no length given", chain);
        missing = 1;
        value = 0;
      end
      lengths[chain] = value;
      if (value > longest)
        longest = value;
    end
    if (missing || longest == 0) begin
      $display("SCAN FAIL: chain lengths missing");
      $fatal(1, "chain lengths missing");
    end

    // Build the stream
    total_cycles = WALK_CYCLES + 2 * longest + MARGIN_CYCLES;
    stream = new[total_cycles];
    for (int cycle = 0; cycle < total_cycles; cycle++)
      stream[cycle] = stream_word(cycle);
    $display("shifting %0d cycles at %0.1f ns, longest chain %0d flops", total_cycles,
      2 * HALF_PERIOD, longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, expecting the stream %s from cycle %0d", chain,
        lengths[chain], lengths[chain] % 2 ? "inverted" : "as fed", lengths[chain]);
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // Shift the stream and compare every output
    // Each SDFH passes on its QN, so a chain of odd length gives the stream back
    // inverted. Inputs change on the falling edge and outputs are sampled just
    // before the next rising one.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      scan_in = stream[cycle];
      #(HALF_PERIOD - SAMPLE_AHEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source_cycle = cycle - lengths[chain];
        if (source_cycle < 0)
          continue;
        expected = stream[source_cycle][chain] ^ lengths[chain][0];
        actual = scan_out[chain];
        checked[chain]++;
        if (actual !== expected) begin
          errors[chain]++;
          if (errors[chain] <= PRINTED_ERRORS)
            $display("chain %2d: cycle %0d gave %b, expected %b (stream bit %0d)", chain,
              cycle, actual, expected, source_cycle);
        end
        if (source_cycle == 0)
          $display("chain %2d: first bit out at cycle %0d, %s", chain, cycle,
            actual === expected ? "matches" : "wrong");
      end
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("cycle %0d of %0d, %0d mismatches so far", cycle, total_cycles,
          errors.sum());
      #(SAMPLE_AHEAD + HALF_PERIOD);
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || errors[chain] > 0)
        failed_chains++;
      $display("chain %2d: %s, length %0d, %0d bits checked, %0d mismatches", chain,
        checked[chain] > 0 && errors[chain] == 0 ? "PASS" : "FAIL", lengths[chain],
        checked[chain], errors[chain]);
    end
    if (failed_chains > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d bits", CHAINS, checked.sum());
    $finish;
  end

endmodule
