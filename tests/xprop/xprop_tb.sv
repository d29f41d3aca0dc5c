// Four-state reset bench

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLK_PERIOD = 0.909;
  localparam real REG_PERIOD = 3.641;
  localparam real DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;
  localparam int ACK_TIMEOUT = 200;
  localparam int PRINTED_ERRORS = 5;
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'hD9E0_0201;

  // Every input starts unknown
  logic         clk;
  logic         rst_n;
  logic         coef_valid;
  logic         coef_head;
  logic [127:0] coef_data;
  logic         lvl_ready;
  logic         sum_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         scan_en;
  logic [15:0]  scan_in;

  wire          coef_ready;
  wire          lvl_valid;
  wire          lvl_last;
  wire [63:0]   lvl_data;
  wire          sum_valid;
  wire [63:0]   sum_data;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [15:0]   scan_out;

  int errors = 0;
  int kind_errors[string];
  bit core_watch = 1'b0;
  bit reg_watch = 1'b0;
  bit core_closed = 1'b0;
  bit reg_closed = 1'b0;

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

  // Print the first few errors of each kind and count the rest
  task automatic fail(input string kind, input string message);
    errors++;
    if (!kind_errors.exists(kind))
      kind_errors[kind] = 0;
    kind_errors[kind]++;
    if (kind_errors[kind] <= PRINTED_ERRORS)
      $error("%t %s: %s", $realtime, kind, message);
    else if (kind_errors[kind] == PRINTED_ERRORS + 1)
      $display("%t further %s errors are counted, not printed", $realtime, kind);
  endtask

  // Start the clocks after a spell of X
  initial begin
    #(CLK_PERIOD / 2.0);
    forever begin
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(REG_PERIOD / 3.0);
    forever begin
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
    end
  end

  // Handshake outputs closed in reset
  // The synchronizer starts unknown, so the outputs are judged from the second
  // edge after the reset falls, as the interface promises.
  always @(negedge clk) begin
    if (core_closed) begin
      if (coef_ready !== 1'b0 || lvl_valid !== 1'b0 || sum_valid !== 1'b0)
        fail("core reset", $sformatf("coef_ready=%b lvl_valid=%b sum_valid=%b, expected 0",
                       coef_ready, lvl_valid, sum_valid));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_closed && reg_ack !== 1'b0)
      fail("register reset", $sformatf("reg_ack=%b, expected 0", reg_ack));
  end

  // Control outputs known after reset
  always @(negedge clk) begin
    if (core_watch) begin
      if ($isunknown({coef_ready, lvl_valid, lvl_last, sum_valid}))
        fail("core outputs", $sformatf("unknown: coef_ready=%b lvl_valid=%b lvl_last=%b sum_valid=%b",
                       coef_ready, lvl_valid, lvl_last, sum_valid));
      // Check scan_out only where it is tied low
      // On a stitched netlist scan_out is the last flop of each chain, a data
      // flop whose value has no meaning in functional mode, so +stitched skips it.
      if (!$test$plusargs("stitched") && $isunknown(scan_out))
        fail("scan_out", $sformatf("unknown in functional mode: %b", scan_out));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_watch && $isunknown(reg_ack))
      fail("reg_ack", $sformatf("unknown: %b", reg_ack));
  end

  // Hold both resets for their minimum lengths
  task automatic core_reset();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    core_closed = 1'b1;
    repeat (CORE_RESET_CYCLES - 2)
      @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    $display("%t core reset released after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
    @(posedge clk);
    @(posedge clk);
    #(DRIVE_DELAY);
    core_closed = 1'b0;
    core_watch = 1'b1;
  endtask

  task automatic reg_reset();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_closed = 1'b1;
    repeat (REG_RESET_CYCLES - 2)
      @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b1;
    $display("%t register reset released after %0d reg_clk cycles", $realtime, REG_RESET_CYCLES);
    @(posedge reg_clk);
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_closed = 1'b0;
    reg_watch = 1'b1;
  endtask

  // Read one register in four phases
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_write = 1'b0;
    reg_addr = addr;
    reg_wdata = 32'd0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail("ID read", $sformatf("read of %h not acknowledged in %0d reg_clk cycles", addr, ACK_TIMEOUT));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail("ID read", $sformatf("reg_ack still %b after the request fell", reg_ack));
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  initial begin
    logic [31:0] id;

    // Hold the design's assertions until both resets have acted
    // Their operands are unknown from the start, so they would fire on the
    // power-up state alone.
    $assertoff(0, dut);
    $display("%t start with every flop and input unknown", $realtime);
    #(CLK_PERIOD);

    // Drive the static and handshake inputs
    // Valids and reg_req are held low, as a neighbour in reset holds them. The
    // readies, the coefficient and register words and the scan chain inputs
    // stay unknown, since nothing is taken while the valids and reg_req are low
    // and scan_en is 0.
    scan_en = 1'b0;
    coef_valid = 1'b0;
    reg_req = 1'b0;
    fork
      core_reset();
      reg_reset();
    join
    $asserton(0, dut);
    $display("%t watching control outputs for %0d clk cycles", $realtime, CHECK_CYCLES);
    repeat (CHECK_CYCLES)
      @(posedge clk);
    $display("%t %0d errors so far", $realtime, errors);

    // Read ID
    reg_read(ID_ADDR, id);
    $display("%t ID reads %h", $realtime, id);
    if (id !== ID_VALUE)
      fail("ID read", $sformatf("ID reads %h, expected %h", id, ID_VALUE));
    repeat (20)
      @(posedge clk);

    foreach (kind_errors[kind])
      $display("%0d %s errors", kind_errors[kind], kind);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000.0);
    fail("watchdog", "bench did not finish");
    $display("XPROP FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
