// Bistort-DQE top level

module bistort_dqe #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         coef_valid,
  output wire         coef_ready,
  input  wire         coef_head,
  input  wire [127:0] coef_data,

  output wire         lvl_valid,
  input  wire         lvl_ready,
  output wire         lvl_last,
  output wire [63:0]  lvl_data,
  output wire         sum_valid,
  input  wire         sum_ready,
  output wire [63:0]  sum_data,

  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [11:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Resets
  wire                 port_close;
  wire                 gate_force;
  wire                 reset;
  wire                 reg_port_close;
  wire                 reg_gate_force;
  wire                 reg_reset;

  // Dispatch to lanes
  wire                 ready_flop;
  wire                 hold;
  wire                 table_wait;
  wire [LANES-1:0]     lane_free;
  wire [LANES-1:0]     blk_start;
  wire [60:0]          blk_header;
  wire [LANES-1:0]     wr_valid;
  wire [7:0]           wr_addr;
  wire [63:0]          wr_data;
  wire                 wr_last;
  wire                 order_push;
  wire [2:0]           order_lane;
  wire                 blk_accepted;

  // Rate loading
  wire [LANES-1:0]     rate_req;
  wire [3*LANES-1:0]   rate_class;
  wire [12*LANES-1:0]  rate_lambda;
  wire [LANES-1:0]     rate_we;
  wire [4:0]           rate_word;
  wire [63:0]          rate_value;
  wire                 rate_last;
  wire [LANES-1:0]     rate_pending;
  wire                 load_busy;
  wire                 load_ce;
  wire                 load_table;
  wire [7:0]           load_addr;

  // Rate tables
  wire                 table0_ce;
  wire                 table1_ce;
  wire                 table_we;
  wire [7:0]           table_addr;
  wire [63:0]          table_wdata;
  wire [63:0]          table0_rdata;
  wire [63:0]          table1_rdata;

  // Lane outputs
  wire [LANES-1:0]     lane_lvl_valid;
  wire [LANES-1:0]     lane_lvl_ready;
  wire [64*LANES-1:0]  lane_lvl_data;
  wire [LANES-1:0]     lane_lvl_last;
  wire [LANES-1:0]     lane_sum_valid;
  wire [LANES-1:0]     lane_sum_ready;
  wire [64*LANES-1:0]  lane_sum_data;

  // Output merge
  wire                 lvl_valid_flop;
  wire                 sum_valid_flop;
  wire                 blk_done;

  // Register crossing
  wire                 ack_flop;
  wire                 cross_req;
  wire                 cross_write;
  wire [11:0]          cross_addr;
  wire [31:0]          cross_wdata;
  wire                 cross_ack;
  wire [31:0]          cross_rdata;

  dqe_reset_sync u_core_rst (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_close  (port_close),
    .gate_force  (gate_force),
    .logic_reset (reset)
  );

  dqe_reset_sync u_reg_rst (
    .clk         (reg_clk),
    .rst_n       (reg_rst_n),
    .port_close  (reg_port_close),
    .gate_force  (reg_gate_force),
    .logic_reset (reg_reset)
  );

  // Close the handshake outputs in reset
  assign coef_ready = ready_flop & ~port_close;
  assign lvl_valid = lvl_valid_flop & ~port_close;
  assign sum_valid = sum_valid_flop & ~port_close;
  assign reg_ack = ack_flop & ~reg_port_close;

  dqe_dispatch #(.LANES(LANES)) u_dispatch (
    .clk          (clk),
    .reset        (reset),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .coef_valid   (coef_valid),
    .coef_ready   (ready_flop),
    .coef_head    (coef_head),
    .coef_data    (coef_data),
    .hold         (hold),
    .table_wait   (table_wait),
    .lane_free    (lane_free),
    .blk_start    (blk_start),
    .blk_header   (blk_header),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .order_push   (order_push),
    .order_lane   (order_lane),
    .blk_accepted (blk_accepted)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      dqe_lane u_lane (
        .clk          (clk),
        .reset        (reset),
        .gate_force   (gate_force),
        .scan_en      (scan_en),
        .blk_start    (blk_start[lane]),
        .blk_header   (blk_header),
        .wr_valid     (wr_valid[lane]),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .wr_last      (wr_last),
        .lane_free    (lane_free[lane]),
        .rate_req     (rate_req[lane]),
        .rate_class   (rate_class[3*lane +: 3]),
        .rate_lambda  (rate_lambda[12*lane +: 12]),
        .rate_we      (rate_we[lane]),
        .rate_word    (rate_word),
        .rate_value   (rate_value),
        .rate_last    (rate_last),
        .rate_pending (rate_pending[lane]),
        .lvl_valid    (lane_lvl_valid[lane]),
        .lvl_ready    (lane_lvl_ready[lane]),
        .lvl_data     (lane_lvl_data[64*lane +: 64]),
        .lvl_last     (lane_lvl_last[lane]),
        .sum_valid    (lane_sum_valid[lane]),
        .sum_ready    (lane_sum_ready[lane]),
        .sum_data     (lane_sum_data[64*lane +: 64])
      );
    end
  endgenerate

  dqe_rate_load #(.LANES(LANES)) u_rate_load (
    .clk          (clk),
    .reset        (reset),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .rate_req     (rate_req),
    .rate_class   (rate_class),
    .rate_lambda  (rate_lambda),
    .rate_we      (rate_we),
    .rate_word    (rate_word),
    .rate_value   (rate_value),
    .rate_last    (rate_last),
    .load_ce      (load_ce),
    .load_table   (load_table),
    .load_addr    (load_addr),
    .table0_rdata (table0_rdata),
    .table1_rdata (table1_rdata),
    .load_busy    (load_busy)
  );

  dqe_sram_256x64 u_rate_mem0 (
    .clk   (clk),
    .ce    (table0_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table0_rdata)
  );

  dqe_sram_256x64 u_rate_mem1 (
    .clk   (clk),
    .ce    (table1_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table1_rdata)
  );

  dqe_out_merge #(.LANES(LANES)) u_out_merge (
    .clk            (clk),
    .reset          (reset),
    .gate_force     (gate_force),
    .scan_en        (scan_en),
    .order_push     (order_push),
    .order_lane     (order_lane),
    .lane_lvl_valid (lane_lvl_valid),
    .lane_lvl_ready (lane_lvl_ready),
    .lane_lvl_data  (lane_lvl_data),
    .lane_lvl_last  (lane_lvl_last),
    .lane_sum_valid (lane_sum_valid),
    .lane_sum_ready (lane_sum_ready),
    .lane_sum_data  (lane_sum_data),
    .lvl_valid      (lvl_valid_flop),
    .lvl_ready      (lvl_ready),
    .lvl_data       (lvl_data),
    .lvl_last       (lvl_last),
    .sum_valid      (sum_valid_flop),
    .sum_ready      (sum_ready),
    .sum_data       (sum_data),
    .blk_done       (blk_done)
  );

  dqe_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reset       (reg_reset),
    .gate_force  (reg_gate_force),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (ack_flop),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  dqe_regs #(.LANES(LANES)) u_regs (
    .clk          (clk),
    .reset        (reset),
    .gate_force   (gate_force),
    .scan_en      (scan_en),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .hold         (hold),
    .table_wait   (table_wait),
    .rate_pending (rate_pending),
    .load_busy    (load_busy),
    .blk_accepted (blk_accepted),
    .blk_done     (blk_done),
    .load_ce      (load_ce),
    .load_table   (load_table),
    .load_addr    (load_addr),
    .table0_ce    (table0_ce),
    .table1_ce    (table1_ce),
    .table_we     (table_we),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table0_rdata (table0_rdata),
    .table1_rdata (table1_rdata)
  );

  // Scan chains are stitched in the layout
  wire unused_scan = |scan_in;

  assign scan_out = 16'd0;

endmodule
