// Rate loader

module dqe_rate_load #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                gate_force,
  input  wire                scan_en,

  input  wire [LANES-1:0]    rate_req,
  input  wire [3*LANES-1:0]  rate_class,
  input  wire [12*LANES-1:0] rate_lambda,
  output reg  [LANES-1:0]    rate_we,
  output reg  [4:0]          rate_word,
  output reg  [63:0]         rate_value,
  output reg                 rate_last,

  output reg                 load_ce,
  output reg                 load_table,
  output reg  [7:0]          load_addr,
  input  wire [63:0]         table0_rdata,
  input  wire [63:0]         table1_rdata,
  output wire                load_busy
);

  reg             busy;
  reg  [2:0]      lane;
  reg  [2:0]      last_lane;
  reg  [11:0]     lambda;
  reg  [4:0]      read_word;
  reg             data_valid;
  reg  [4:0]      data_word;
  reg             entry_valid;
  reg  [4:0]      entry_word;
  reg  [47:0]     entries;

  reg  [2:0]      pick;
  reg  [2:0]      pick_class;
  reg  [11:0]     pick_lambda;
  reg  [3:0]      slot;
  integer         step;
  integer         index;

  wire [63:0]     table_rdata;
  wire [15:0]     unused_spare;
  wire [63:0]     scaled;
  wire            data_clk;

  // Choose the next requesting lane after the last one
  always @* begin
    pick = last_lane;
    for (step = LANES; step >= 1; step = step - 1) begin
      slot = {1'b0, last_lane} + step[3:0];
      if (slot >= LANES[3:0]) begin
        slot = slot - LANES[3:0];
      end
      for (index = 0; index < LANES; index = index + 1) begin
        if (rate_req[index] & (slot == index[3:0])) begin
          pick = slot[2:0];
        end
      end
    end
    pick_class = 3'd0;
    pick_lambda = 12'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      if (pick == index[2:0]) begin
        pick_class = rate_class[3*index +: 3];
        pick_lambda = rate_lambda[12*index +: 12];
      end
    end
  end

  // Issue the 30 reads of the rate class
  always @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      lane <= 3'd0;
      last_lane <= LANES[2:0] - 3'd1;
      load_ce <= 1'b0;
      load_table <= 1'b0;
      load_addr <= 8'd0;
      read_word <= 5'd0;
    end else begin
      if (~busy & (|rate_req)) begin
        busy <= 1'b1;
        lane <= pick;
        last_lane <= pick;
        lambda <= pick_lambda;
        load_ce <= 1'b1;
        load_table <= pick_class[2];
        load_addr <= {pick_class[1:0], 6'd0};
        read_word <= 5'd0;
      end else if (load_ce) begin
        load_addr <= load_addr + 8'd1;
        read_word <= read_word + 5'd1;
        if (read_word == 5'd29) begin
          load_ce <= 1'b0;
        end
      end
      if (rate_last & (|rate_we)) begin
        busy <= 1'b0;
      end
    end
  end

  assign load_busy = busy;

  // Follow the read through the macro latency
  always @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      data_valid <= load_ce;
      entry_valid <= data_valid;
    end
  end

  always @(posedge clk) begin
    data_word <= read_word;
    entry_word <= data_word;
  end

  // Register the four entries of the word
  assign table_rdata = load_table ? table1_rdata : table0_rdata;
  assign unused_spare = {table_rdata[63:60], table_rdata[47:44], table_rdata[31:28], table_rdata[15:12]};

  dqe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (busy | gate_force),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always @(posedge data_clk) begin
    entries <= {table_rdata[59:48], table_rdata[43:32], table_rdata[27:16], table_rdata[11:0]};
  end

  // Scale the entries by lambda
  genvar slot_index;
  generate
    for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : gen_scale
      wire [7:0] unused_fraction;
      assign {scaled[16*slot_index +: 16], unused_fraction} = entries[12*slot_index +: 12] * lambda;
    end
  endgenerate

  always @(posedge data_clk) begin
    rate_value <= scaled;
    rate_word <= entry_word;
  end

  // Write the lane's rate flops
  always @(posedge clk) begin
    if (reset) begin
      rate_we <= {LANES{1'b0}};
      rate_last <= 1'b0;
    end else begin
      for (index = 0; index < LANES; index = index + 1) begin
        rate_we[index] <= entry_valid & (lane == index[2:0]);
      end
      rate_last <= entry_valid & (entry_word == 5'd29);
    end
  end

endmodule
