--- a/rtl/bistort_dqe.v
+++ b/rtl/bistort_dqe.v
@@ -46,6 +46,7 @@
   wire                 hold;
   wire                 table_wait;
   wire [LANES-1:0]     lane_free;
+  wire [LANES-1:0]     lane_off;
   wire [LANES-1:0]     blk_start;
   wire [60:0]          blk_header;
   wire [LANES-1:0]     wr_valid;
@@ -92,6 +93,7 @@
   wire                 lvl_valid_flop;
   wire                 sum_valid_flop;
   wire                 blk_done;
+  wire [2:0]           done_lane;
 
   // Register crossing
   wire                 ack_flop;
@@ -136,6 +138,7 @@
     .hold         (hold),
     .table_wait   (table_wait),
     .lane_free    (lane_free),
+    .lane_off     (lane_off),
     .blk_start    (blk_start),
     .blk_header   (blk_header),
     .wr_valid     (wr_valid),
@@ -240,7 +243,8 @@
     .sum_valid      (sum_valid_flop),
     .sum_ready      (sum_ready),
     .sum_data       (sum_data),
-    .blk_done       (blk_done)
+    .blk_done       (blk_done),
+    .done_lane      (done_lane)
   );
 
   dqe_reg_port u_reg_port (
@@ -274,11 +278,14 @@
     .cross_ack    (cross_ack),
     .cross_rdata  (cross_rdata),
     .hold         (hold),
+    .lane_off     (lane_off),
     .table_wait   (table_wait),
     .rate_pending (rate_pending),
     .load_busy    (load_busy),
     .blk_accepted (blk_accepted),
     .blk_done     (blk_done),
+    .blk_start    (blk_start),
+    .done_lane    (done_lane),
     .load_ce      (load_ce),
     .load_table   (load_table),
     .load_addr    (load_addr),
--- a/rtl/dqe_dispatch.v
+++ b/rtl/dqe_dispatch.v
@@ -16,6 +16,7 @@
   input  wire               hold,
   input  wire               table_wait,
   input  wire [LANES-1:0]   lane_free,
+  input  wire [LANES-1:0]   lane_off,
 
   output reg  [LANES-1:0]   blk_start,
   output reg  [60:0]        blk_header,
@@ -41,6 +42,7 @@
   reg  [1:0]      tail;
   reg  [2:0]      next_lane;
   reg             any_free;
+  reg             next_off;
   reg  [63:0]     high_word;
 
   reg  [2:0]      pick;
@@ -65,14 +67,14 @@
   assign fire_beat = fire & in_block;
   assign size = coef_data[1:0];
 
-  // Mask the lane being written
+  // Mask the lane being written and the lanes turned off
   // A lane may report lane_free for a few cycles after its block starts, so the
   // lane written last stays out of the choice until two cycles after wr_last.
   always @* begin
     for (index = 0; index < LANES; index = index + 1) begin
       open_mask[index] = (in_block | second_half | (tail != 2'd0)) & (lane == index[2:0]);
     end
-    candidates = lane_free & ~open_mask;
+    candidates = lane_free & ~open_mask & ~lane_off;
   end
 
   // Choose the next free lane after the last one
@@ -105,7 +107,18 @@
   end
 
   // Ready for the next beat
-  assign header_ok = any_free & ~hold & ~table_wait;
+  // The choice is registered, so a lane turned off after it was chosen is still
+  // the next lane for a cycle: a header is ready only while that lane is on.
+  always @* begin
+    next_off = 1'b0;
+    for (index = 0; index < LANES; index = index + 1) begin
+      if (next_lane == index[2:0]) begin
+        next_off = lane_off[index];
+      end
+    end
+  end
+
+  assign header_ok = any_free & ~next_off & ~hold & ~table_wait;
 
   always @(posedge clk) begin
     if (reset) begin
--- a/rtl/dqe_lane.v
+++ b/rtl/dqe_lane.v
@@ -241,9 +241,15 @@
 
   initial reset_cycles = 3'd0;
 
+  // Count with if and else, so that an unknown reset before the synchronizer has
+  // settled clears the count in four-state simulation rather than leaving it unknown
   always @(posedge clk) begin
     if (reset_cycles != 3'd4) begin
-      reset_cycles <= reset ? reset_cycles + 3'd1 : 3'd0;
+      if (reset) begin
+        reset_cycles <= reset_cycles + 3'd1;
+      end else begin
+        reset_cycles <= 3'd0;
+      end
     end
   end
 
@@ -255,6 +261,38 @@
     end
   end
 
+  // Start a block only into a free buffer
+  always @(posedge clk) begin
+    if (checks_on && !reset) begin
+      assert (!blk_start || lane_free);
+    end
+  end
+
+  // Count the coefficient reads of each pass
+  // Only the assertions read this count. A pass reads each word of its block
+  // once, four positions a word, and no word is read outside a pass.
+  reg  [10:0] pass_reads;
+  wire [10:0] pass_words = 11'd4 << {size, 1'b0};
+
+  initial pass_reads = 11'd0;
+
+  always @(posedge clk) begin
+    if (pass_go) begin
+      pass_reads <= 11'd0;
+    end else if (read0 || read1) begin
+      pass_reads <= pass_reads + 11'd1;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (checks_on && !reset) begin
+      assert (busy || !(read0 || read1));
+    end
+    if (checks_on && !reset && pass_end) begin
+      assert (pass_reads == pass_words);
+    end
+  end
+
   // Candidates and edge costs
   wire [607:0] even_costs;
   wire [575:0] odd_costs;
--- a/rtl/dqe_lane_trellis.v
+++ b/rtl/dqe_lane_trellis.v
@@ -34,9 +34,15 @@
 
   initial reset_cycles = 3'd0;
 
+  // Count with if and else, so that an unknown reset before the synchronizer has
+  // settled clears the count in four-state simulation rather than leaving it unknown
   always @(posedge clk) begin
     if (reset_cycles != 3'd4) begin
-      reset_cycles <= reset ? reset_cycles + 3'd1 : 3'd0;
+      if (reset) begin
+        reset_cycles <= reset_cycles + 3'd1;
+      end else begin
+        reset_cycles <= 3'd0;
+      end
     end
   end
 
--- a/rtl/dqe_last_search.v
+++ b/rtl/dqe_last_search.v
@@ -32,9 +32,15 @@
 
   initial reset_cycles = 3'd0;
 
+  // Count with if and else, so that an unknown reset before the synchronizer has
+  // settled clears the count in four-state simulation rather than leaving it unknown
   always @(posedge clk) begin
     if (reset_cycles != 3'd4) begin
-      reset_cycles <= reset ? reset_cycles + 3'd1 : 3'd0;
+      if (reset) begin
+        reset_cycles <= reset_cycles + 3'd1;
+      end else begin
+        reset_cycles <= 3'd0;
+      end
     end
   end
 
--- a/rtl/dqe_out_merge.v
+++ b/rtl/dqe_out_merge.v
@@ -26,11 +26,14 @@
   output reg                 sum_valid,
   input  wire                sum_ready,
   output reg  [63:0]         sum_data,
-  output reg                 blk_done
+  output reg                 blk_done,
+  output wire [2:0]          done_lane
 );
 
-  // Each lane holds at most four blocks between header and summary: one in
-  // traceback, one waiting for it, and one in each coefficient buffer.
+  // The order queue holds the lanes of accepted blocks that are not at the head.
+  // A lane holds at most four blocks between header and the end of its level
+  // stream: one in traceback, one waiting for it, and one in each coefficient
+  // buffer. Only the head lane can hold a fifth, its summary in this unit.
   localparam DEPTH = 4 * LANES;
   localparam PTR_BITS = (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : 3;
   localparam LAST_INDEX = DEPTH - 1;
@@ -94,6 +97,10 @@
     end
   end
 
+  // The head lane stays until the cycle after its summary is transferred, in
+  // which blk_done is high
+  assign done_lane = head;
+
   // Hold the lane at the head
   always @(posedge clk) begin
     if (reset) begin
--- a/rtl/dqe_regs.v
+++ b/rtl/dqe_regs.v
@@ -16,11 +16,14 @@
   output reg  [31:0]      cross_rdata,
 
   output reg              hold,
+  output reg  [LANES-1:0] lane_off,
   output wire             table_wait,
   input  wire [LANES-1:0] rate_pending,
   input  wire             load_busy,
   input  wire             blk_accepted,
   input  wire             blk_done,
+  input  wire [LANES-1:0] blk_start,
+  input  wire [2:0]       done_lane,
 
   input  wire             load_ce,
   input  wire             load_table,
@@ -47,6 +50,10 @@
   reg  [31:0]     blocks_in;
   reg  [31:0]     blocks_out;
   reg  [7:0]      in_flight;
+  reg  [3*LANES-1:0] busy_count;
+  reg  [LANES-1:0] lane_busy;
+  reg  [LANES-1:0] lane_done;
+  integer         lane;
   reg             access_write;
   reg  [11:0]     access_addr;
   reg  [31:0]     access_wdata;
@@ -125,9 +132,15 @@
   // Read the register file
   always @* begin
     case (access_addr)
-      12'h000: read_value = {16'hD9E0, 4'h0, LANE_COUNT, 8'h01};
-      12'h001: read_value = {31'd0, hold};
-      12'h002: read_value = {16'd0, in_flight, 6'd0, pending, in_flight == 8'd0};
+      12'h000: read_value = {16'hD9E0, 4'h0, LANE_COUNT, 8'h02};
+      12'h001: begin
+        read_value = {31'd0, hold};
+        read_value[8 +: LANES] = lane_off;
+      end
+      12'h002: begin
+        read_value = {16'd0, in_flight, 6'd0, pending, in_flight == 8'd0};
+        read_value[16 +: LANES] = lane_busy;
+      end
       12'h003: read_value = blocks_in;
       12'h004: read_value = blocks_out;
       default: read_value = 32'd0;
@@ -164,6 +177,7 @@
       rate_step <= RATE_WAIT;
       cross_ack <= 1'b0;
       hold <= 1'b0;
+      lane_off <= {LANES{1'b0}};
     end else begin
       if (start) begin
         active <= 1'b1;
@@ -179,6 +193,7 @@
       end
       if (finish & ~is_rate & access_write & (access_addr == 12'h001)) begin
         hold <= access_wdata[0];
+        lane_off <= access_wdata[8 +: LANES];
       end
       if (finish) begin
         active <= 1'b0;
@@ -218,5 +233,28 @@
       end
     end
   end
+
+  // Count the blocks that each lane holds, from the start of the block until its
+  // summary has been transferred: at most five, so three bits a lane
+  always @* begin
+    for (lane = 0; lane < LANES; lane = lane + 1) begin
+      lane_done[lane] = blk_done & (done_lane == lane[2:0]);
+      lane_busy[lane] = busy_count[3*lane +: 3] != 3'd0;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (reset) begin
+      busy_count <= {(3*LANES){1'b0}};
+    end else begin
+      for (lane = 0; lane < LANES; lane = lane + 1) begin
+        if (blk_start[lane] & ~lane_done[lane]) begin
+          busy_count[3*lane +: 3] <= busy_count[3*lane +: 3] + 3'd1;
+        end else if (lane_done[lane] & ~blk_start[lane]) begin
+          busy_count[3*lane +: 3] <= busy_count[3*lane +: 3] - 3'd1;
+        end
+      end
+    end
+  end
 
 endmodule
