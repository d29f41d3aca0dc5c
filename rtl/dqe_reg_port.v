// Register port

module dqe_reg_port (
  input  wire        reg_clk,
  input  wire        reset,
  input  wire        gate_force,
  input  wire        scan_en,

  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,

  output reg         cross_req,
  output reg         cross_write,
  output reg  [11:0] cross_addr,
  output reg  [31:0] cross_wdata,
  input  wire        cross_ack,
  input  wire [31:0] cross_rdata
);

  wire        ack_sync;
  wire        start;
  wire        done;
  wire        request_clk;
  wire        response_clk;

  // Synchronize the core acknowledge
  dqe_sync #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  // Forward a new request
  // A request still high after a reset is forwarded again once the core has
  // dropped its acknowledge, so a requester that kept waiting is served.
  assign start = reg_req & ~cross_req & ~reg_ack & ~ack_sync & ~gate_force;
  assign done = cross_req & ack_sync;

  always @(posedge reg_clk) begin
    if (reset) begin
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        cross_req <= 1'b1;
      end else if (done) begin
        cross_req <= 1'b0;
      end
      if (done) begin
        reg_ack <= 1'b1;
      end else if (~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the request word while it crosses
  dqe_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (start | gate_force),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always @(posedge request_clk) begin
    cross_write <= reg_write;
    cross_addr <= reg_addr;
    cross_wdata <= reg_wdata;
  end

  // Take the read data with the acknowledge
  dqe_clock_gate u_response_gate (
    .clk         (reg_clk),
    .enable      (done | gate_force),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always @(posedge response_clk) begin
    reg_rdata <= cross_rdata;
  end

endmodule
