// Lane candidate and edge cost stages

module dqe_lane_front (
  input  wire           clk,
  input  wire [63:0]    word_in,
  input  wire           capture,
  input  wire [1:0]     select,
  input  wire           group_flag,
  input  wire [11:0]    step,
  input  wire [15:0]    scale,
  input  wire [11:0]    lambda,
  input  wire [1919:0]  rates,
  output wire [607:0]   even_costs,
  output wire [575:0]   odd_costs,
  output reg  [17:0]    zero_run,
  output reg  [17:0]    start_even,
  output reg  [17:0]    start_odd,
  output reg  [11:0]    base_level,
  output reg            sign,
  output reg  [1:0]     even_clip,
  output reg  [1:0]     odd_clip
);

  localparam [17:0] EMAX = 18'h3FFFF;

  function [17:0] saturate;
    input [25:0] value;
    begin
      saturate = |value[25:18] ? EMAX : value[17:0];
    end
  endfunction

  function [3:0] floor_log2;
    input [11:0] value;
    integer i;
    begin
      floor_log2 = 4'd0;
      for (i = 1; i < 12; i = i + 1) begin
        if (value[i]) begin
          floor_log2 = i[3:0];
        end
      end
    end
  endfunction

  // Copy the header fields next to their multiplies
  // The copies trail the header by one cycle, and the first coefficient reaches a multiply
  // three cycles after the pass starts.
  reg [7:0]  scale_lo;
  reg [7:0]  scale_hi;
  reg [5:0]  step_lo [0:3];
  reg [5:0]  step_hi [0:3];
  reg [11:0] lambda_even;
  reg [11:0] lambda_odd;

  integer i;

  always @(posedge clk) begin
    scale_lo <= scale[7:0];
    scale_hi <= scale[15:8];
    for (i = 0; i < 4; i = i + 1) begin
      step_lo[i] <= step[5:0];
      step_hi[i] <= step[11:6];
    end
    lambda_even <= lambda;
    lambda_odd <= lambda;
  end

  // Fetch the coefficient word
  reg [63:0] word;

  always @(posedge clk) begin
    if (capture) begin
      word <= word_in;
    end
  end

  // Take magnitude and sign
  reg [15:0] mag2;
  reg        neg2;
  wire [15:0] coef = word[16 * select +: 16];

  always @(posedge clk) begin
    mag2 <= coef[15] ? 16'd0 - coef : coef;
    neg2 <= coef[15];
  end

  // Multiply by the scale in two halves
  reg [23:0] scaled_lo3;
  reg [23:0] scaled_hi3;
  reg [15:0] mag3;
  reg        neg3;

  always @(posedge clk) begin
    scaled_lo3 <= mag2 * scale_lo;
    scaled_hi3 <= mag2 * scale_hi;
    mag3 <= mag2;
    neg3 <= neg2;
  end

  // Form the base level and the reconstruction indices
  wire [31:0] scaled3 = {8'd0, scaled_lo3} + {scaled_hi3, 8'd0};
  wire [11:0] base3 = |scaled3[31:28] ? 12'd4095 : scaled3[27:16];
  wire [12:0] even_level3 = base3[0] ? {1'b0, base3} + 13'd1 : base3 == 12'd0 ? 13'd2 : {1'b0, base3};
  wire [12:0] even_less3 = base3[0] ? {1'b0, base3} : base3 == 12'd0 ? 13'd1 : {1'b0, base3} - 13'd1;

  reg [11:0] base4;
  reg [13:0] recon4 [0:3];
  reg [15:0] mag4;
  reg        neg4;

  always @(posedge clk) begin
    base4 <= base3;
    recon4[0] <= {even_level3, 1'b0};
    recon4[1] <= {1'b0, base3[11:1], 2'b10};
    recon4[2] <= {even_less3, 1'b1};
    recon4[3] <= {1'b0, base3[11:1], 2'b01};
    mag4 <= mag3;
    neg4 <= neg3;
  end

  // Multiply by the step and square the magnitude in halves
  reg [19:0] recon_lo5 [0:3];
  reg [19:0] recon_hi5 [0:3];
  reg [23:0] square_lo5;
  reg [23:0] square_hi5;
  reg [4:0]  even_bits5;
  reg [4:0]  odd_bits5;
  reg        odd_one5;
  reg [1:0]  even_clip5;
  reg [1:0]  odd_clip5;
  reg [11:0] base5;
  reg [15:0] mag5;
  reg        neg5;

  // Take the levels less one from the base and the reconstruction indices
  wire [11:0] even_minus4 = recon4[2][12:1];
  wire [11:0] odd_minus4 = {base4[11:1], 1'b0};
  wire        odd_one4 = base4[11:1] == 11'd0;

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      recon_lo5[i] <= recon4[i] * step_lo[i];
      recon_hi5[i] <= recon4[i] * step_hi[i];
    end
    square_lo5 <= mag4 * mag4[7:0];
    square_hi5 <= mag4 * mag4[15:8];
    even_bits5 <= {floor_log2(even_minus4), 1'b1};
    odd_bits5 <= odd_one4 ? 5'd0 : {floor_log2(odd_minus4), 1'b1};
    odd_one5 <= odd_one4;
    even_clip5 <= base4 <= 12'd2 ? 2'd2 : 2'd3;
    odd_clip5 <= odd_one4 ? 2'd1 : 2'd3;
    base5 <= base4;
    mag5 <= mag4;
    neg5 <= neg4;
  end

  // Add the halves and price the remainders
  reg [25:0] recon6 [0:3];
  reg [31:0] square6;
  reg [13:0] even_rem6;
  reg [13:0] odd_rem6;
  reg        odd_one6;
  reg [1:0]  even_clip6;
  reg [1:0]  odd_clip6;
  reg [11:0] base6;
  reg [15:0] mag6;
  reg        neg6;

  wire [16:0] even_rem_full5 = even_bits5 * lambda_even;
  wire [16:0] odd_rem_full5 = odd_bits5 * lambda_odd;

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      recon6[i] <= {6'd0, recon_lo5[i]} + {recon_hi5[i], 6'd0};
    end
    square6 <= {8'd0, square_lo5} + {square_hi5, 8'd0};
    even_rem6 <= even_rem_full5[16:3];
    odd_rem6 <= odd_rem_full5[16:3];
    odd_one6 <= odd_one5;
    even_clip6 <= even_clip5;
    odd_clip6 <= odd_clip5;
    base6 <= base5;
    mag6 <= mag5;
    neg6 <= neg5;
  end

  // Saturate the reconstruction errors
  reg [15:0] error7 [0:3];
  reg [22:0] zero_dist7;
  reg [13:0] even_rem7;
  reg [13:0] odd_rem7;
  reg        odd_one7;
  reg [1:0]  even_clip7;
  reg [1:0]  odd_clip7;
  reg [11:0] base7;
  reg        neg7;

  function [15:0] error_size;
    input [15:0] magnitude;
    input [25:0] recon;
    reg   [26:0] error;
    reg   [26:0] size;
    begin
      error = {11'd0, magnitude} - {1'b0, recon};
      size = error[26] ? 27'd0 - error : error;
      error_size = |size[26:16] ? 16'hFFFF : size[15:0];
    end
  endfunction

  wire [31:0] zero_round6 = square6 + 32'd128;

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      error7[i] <= error_size(mag6, recon6[i]);
    end
    zero_dist7 <= zero_round6[30:8];
    even_rem7 <= even_rem6;
    odd_rem7 <= odd_rem6;
    odd_one7 <= odd_one6;
    even_clip7 <= even_clip6;
    odd_clip7 <= odd_clip6;
    base7 <= base6;
    neg7 <= neg6;
  end

  // Square the errors in halves
  reg [23:0] error_lo8 [0:3];
  reg [23:0] error_hi8 [0:3];
  reg [22:0] zero_dist8;
  reg [13:0] even_rem8;
  reg [13:0] odd_rem8;
  reg        odd_one8;
  reg [1:0]  even_clip8;
  reg [1:0]  odd_clip8;
  reg [11:0] base8;
  reg        neg8;

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      error_lo8[i] <= error7[i] * error7[i][7:0];
      error_hi8[i] <= error7[i] * error7[i][15:8];
    end
    zero_dist8 <= zero_dist7;
    even_rem8 <= even_rem7;
    odd_rem8 <= odd_rem7;
    odd_one8 <= odd_one7;
    even_clip8 <= even_clip7;
    odd_clip8 <= odd_clip7;
    base8 <= base7;
    neg8 <= neg7;
  end

  // Round the distortions
  reg [23:0] dist9 [0:3];
  reg [22:0] zero_dist9;
  reg [13:0] even_rem9;
  reg [13:0] odd_rem9;
  reg        odd_one9;
  reg [1:0]  even_clip9;
  reg [1:0]  odd_clip9;
  reg [11:0] base9;
  reg        neg9;

  function [23:0] round_square;
    input [23:0] low;
    input [23:0] high;
    reg   [31:0] sum;
    begin
      sum = {8'd0, low} + {high, 8'd0} + 32'd128;
      round_square = sum[31:8];
    end
  endfunction

  always @(posedge clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      dist9[i] <= round_square(error_lo8[i], error_hi8[i]);
    end
    zero_dist9 <= zero_dist8;
    even_rem9 <= even_rem8;
    odd_rem9 <= odd_rem8;
    odd_one9 <= odd_one8;
    even_clip9 <= even_clip8;
    odd_clip9 <= odd_clip8;
    base9 <= base8;
    neg9 <= neg8;
  end

  // Add the path-independent terms of every edge
  // The zero and even terms are kept once per eight classes, since each bit feeds both the sum
  // and the compare of the even choice.
  reg [17:0] zero_part10 [0:3];
  reg [17:0] odd_part10 [0:1];
  reg [17:0] even_part10 [0:3];
  reg [7:0]  odd_one10;
  reg [1:0]  even_clip10;
  reg [1:0]  odd_clip10;
  reg [11:0] base10;
  reg        neg10;

  wire [15:0] group_rate = group_flag ? rates[16 * 96 +: 16] : 16'd0;
  wire [15:0] start_odd_rate = odd_one9 ? rates[16 * 1 +: 16] : rates[16 * 2 +: 16];

  always @(posedge clk) begin
    for (i = 0; i < 2; i = i + 1) begin
      odd_part10[i] <= saturate({2'd0, dist9[2 * i + 1]} + {12'd0, odd_rem9} + {10'd0, group_rate});
    end
    for (i = 0; i < 4; i = i + 1) begin
      zero_part10[i] <= saturate({3'd0, zero_dist9} + {10'd0, group_rate});
      even_part10[i] <= saturate({2'd0, dist9[2 * (i / 2)]} + {12'd0, even_rem9} + {10'd0, group_rate});
    end
    zero_run <= saturate({3'd0, zero_dist9});
    start_even <= saturate({2'd0, dist9[0]} + {12'd0, even_rem9} + {10'd0, rates[16 * 2 +: 16]});
    start_odd <= saturate({2'd0, dist9[1]} + {12'd0, odd_rem9} + {10'd0, start_odd_rate});
    odd_one10 <= {8{odd_one9}};
    even_clip10 <= even_clip9;
    odd_clip10 <= odd_clip9;
    base10 <= base9;
    neg10 <= neg9;
  end

  // Add the class rates and choose the even levels
  reg [1:0]  even_clip11;
  reg [1:0]  odd_clip11;
  reg [11:0] base11;
  reg        neg11;

  genvar quantizer;
  genvar level_class;

  generate
    for (quantizer = 0; quantizer < 2; quantizer = quantizer + 1) begin : gen_quantizer
      for (level_class = 0; level_class < 16; level_class = level_class + 1) begin : gen_class
        localparam ENTRY = quantizer * 48 + level_class * 3;
        localparam PART = quantizer * 2 + level_class / 8;
        localparam INDEX = quantizer * 16 + level_class;

        wire [15:0] odd_rate = odd_one10[quantizer * 4 + level_class / 4] ? rates[16 * (ENTRY + 1) +: 16] : rates[16 * (ENTRY + 2) +: 16];
        wire [18:0] zero_sum = {1'b0, zero_part10[PART]} + {3'd0, rates[16 * ENTRY +: 16]};
        wire [18:0] level_sum = {1'b0, even_part10[PART]} + {3'd0, rates[16 * (ENTRY + 2) +: 16]};

        // Compare the sums ahead of their clamps, since zero also wins once the level's sum reaches EMAX
        wire        zero_wins = zero_sum <= level_sum || level_sum >= {1'b0, EMAX};

        reg  [17:0] odd_cost;
        reg  [18:0] even_cost;

        always @(posedge clk) begin
          odd_cost <= saturate({8'd0, odd_part10[quantizer]} + {10'd0, odd_rate});
          even_cost <= zero_wins ? {1'b1, saturate({7'd0, zero_sum})} : {1'b0, saturate({7'd0, level_sum})};
        end

        assign odd_costs[18 * INDEX +: 18] = odd_cost;
        assign even_costs[19 * INDEX +: 19] = even_cost;
      end
    end
  endgenerate

  always @(posedge clk) begin
    even_clip11 <= even_clip10;
    odd_clip11 <= odd_clip10;
    base11 <= base10;
    neg11 <= neg10;
  end

  // Hand the levels to the loop
  always @(posedge clk) begin
    even_clip <= even_clip11;
    odd_clip <= odd_clip11;
    base_level <= base11;
    sign <= neg11;
  end

endmodule
