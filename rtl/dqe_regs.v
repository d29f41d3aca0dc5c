// Register bank

module dqe_regs #(
  parameter LANES = 4
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             gate_force,
  input  wire             scan_en,

  input  wire             cross_req,
  input  wire             cross_write,
  input  wire [11:0]      cross_addr,
  input  wire [31:0]      cross_wdata,
  output reg              cross_ack,
  output reg  [31:0]      cross_rdata,

  output reg              hold,
  output wire             table_wait,
  input  wire [LANES-1:0] rate_pending,
  input  wire             load_busy,
  input  wire             blk_accepted,
  input  wire             blk_done,

  input  wire             load_ce,
  input  wire             load_table,
  input  wire [7:0]       load_addr,
  output wire             table0_ce,
  output wire             table1_ce,
  output wire             table_we,
  output wire [7:0]       table_addr,
  output wire [63:0]      table_wdata,
  input  wire [63:0]      table0_rdata,
  input  wire [63:0]      table1_rdata
);

  localparam [3:0] LANE_COUNT = LANES[3:0];
  localparam [1:0] RATE_WAIT = 2'd0;
  localparam [1:0] RATE_DATA = 2'd1;
  localparam [1:0] RATE_WRITE = 2'd2;

  reg             active;
  reg             dropped;
  reg  [1:0]      rate_step;
  reg  [1:0]      settle;
  reg             pending;
  reg  [31:0]     blocks_in;
  reg  [31:0]     blocks_out;
  reg  [7:0]      in_flight;
  reg             access_write;
  reg  [11:0]     access_addr;
  reg  [31:0]     access_wdata;

  reg  [31:0]     read_value;
  reg             finish;
  reg             rdata_load;
  reg  [31:0]     rdata_value;

  wire            req_sync;
  wire            start;
  wire            is_rate;
  wire            table_free;
  wire            rate_go;
  wire            table_read;
  wire            table_write;
  wire [63:0]     table_rdata;
  wire            access_clk;

  // Synchronize the request
  dqe_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  // Start one access per request
  assign start = req_sync & ~active & ~cross_ack & ~gate_force;
  assign is_rate = access_addr[11:10] == 2'b01;

  // Capture the held request
  dqe_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start | gate_force),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always @(posedge access_clk) begin
    access_write <= cross_write;
    access_addr <= cross_addr;
    access_wdata <= cross_wdata;
  end

  // Wait for the rate loads to drain
  // A header accepted just before table_wait took effect raises rate_pending a
  // few cycles later, so the access also waits three cycles after each accept.
  assign table_wait = active & is_rate;
  assign table_free = (settle == 2'd0) & ~pending & ~load_busy & ~load_ce;
  assign rate_go = table_wait & (rate_step == RATE_WAIT) & table_free & ~gate_force;

  always @(posedge clk) begin
    if (reset) begin
      settle <= 2'd0;
      pending <= 1'b0;
    end else begin
      pending <= |rate_pending;
      if (start | blk_accepted) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Share the rate tables with the loader
  assign table_read = rate_go;
  assign table_write = table_wait & (rate_step == RATE_WRITE) & ~load_ce & ~gate_force;
  assign table0_ce = load_ce ? ~load_table : (table_read | table_write) & ~access_addr[9];
  assign table1_ce = load_ce ? load_table : (table_read | table_write) & access_addr[9];
  assign table_we = ~load_ce & table_write;
  assign table_addr = load_ce ? load_addr : access_addr[8:1];
  assign table_wdata = access_addr[0] ? {access_wdata, cross_rdata} : {cross_rdata, access_wdata};
  assign table_rdata = access_addr[9] ? table1_rdata : table0_rdata;

  // Read the register file
  always @* begin
    case (access_addr)
      12'h000: read_value = {16'hD9E0, 4'h0, LANE_COUNT, 8'h01};
      12'h001: read_value = {31'd0, hold};
      12'h002: read_value = {16'd0, in_flight, 6'd0, pending, in_flight == 8'd0};
      12'h003: read_value = blocks_in;
      12'h004: read_value = blocks_out;
      default: read_value = 32'd0;
    endcase
  end

  // Finish the access
  // Nothing finishes while the ports close, so an access cut by a core reset
  // was either acknowledged before it or is performed again after it. For a
  // RATE write the read data flop keeps the other half of the word until it is
  // written back.
  always @* begin
    finish = 1'b0;
    rdata_load = 1'b0;
    rdata_value = read_value;
    if (active & ~is_rate & ~gate_force) begin
      finish = 1'b1;
      rdata_load = 1'b1;
    end
    if (table_wait & (rate_step == RATE_DATA) & ~gate_force) begin
      finish = ~access_write;
      rdata_load = 1'b1;
      rdata_value = (access_addr[0] ^ access_write) ? table_rdata[63:32] : table_rdata[31:0];
    end
    if (table_write) begin
      finish = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      dropped <= 1'b0;
      rate_step <= RATE_WAIT;
      cross_ack <= 1'b0;
      hold <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        dropped <= 1'b0;
        rate_step <= RATE_WAIT;
      end else if (active & ~req_sync) begin
        dropped <= 1'b1;
      end
      if (rate_go) begin
        rate_step <= RATE_DATA;
      end else if (table_wait & (rate_step == RATE_DATA) & ~gate_force) begin
        rate_step <= RATE_WRITE;
      end
      if (finish & ~is_rate & access_write & (access_addr == 12'h001)) begin
        hold <= access_wdata[0];
      end
      if (finish) begin
        active <= 1'b0;
        cross_ack <= req_sync & ~dropped;
      end else if (~req_sync) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // Hold the read data while acknowledged
  // This flop stays off the clock gates, because a forced gate in a core reset
  // would change the word that the register port is about to take.
  always @(posedge clk) begin
    if (rdata_load & ~reset) begin
      cross_rdata <= rdata_value;
    end
  end

  // Count blocks
  always @(posedge clk) begin
    if (reset) begin
      blocks_in <= 32'd0;
      blocks_out <= 32'd0;
      in_flight <= 8'd0;
    end else begin
      if (blk_accepted) begin
        blocks_in <= blocks_in + 32'd1;
      end
      if (blk_done) begin
        blocks_out <= blocks_out + 32'd1;
      end
      if (blk_accepted & ~blk_done) begin
        in_flight <= in_flight + 8'd1;
      end else if (blk_done & ~blk_accepted) begin
        in_flight <= in_flight - 8'd1;
      end
    end
  end

endmodule
