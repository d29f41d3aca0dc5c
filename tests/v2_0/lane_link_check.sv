// Lane-link checker

package lane_link_pkg;

  localparam int MAX_LANES = 8;
  localparam int ARM_CYCLES = 4;

  // Level beats carry the last flag above the data
  typedef logic [64:0] level_beat_t;

  // Beats taken at the traceback outputs and at the merge inputs
  level_beat_t level_sent [MAX_LANES][$];
  level_beat_t level_arrived [MAX_LANES][$];
  logic [63:0] summary_sent [MAX_LANES][$];
  logic [63:0] summary_arrived [MAX_LANES][$];

  // Beats that passed from traceback to merge output
  int level_checked [MAX_LANES];
  int summary_checked [MAX_LANES];

  // Pair the two ends of a lane's links, oldest first
  // Each end calls this after it logs a beat, so the pairing does not depend on
  // which of the two processes runs first on an edge, nor on the link's latency.
  function automatic void match(int lane);
    level_beat_t sent_level;
    level_beat_t arrived_level;
    logic [63:0] sent_summary;
    logic [63:0] arrived_summary;
    while (level_sent[lane].size() > 0 && level_arrived[lane].size() > 0) begin
      sent_level = level_sent[lane].pop_front();
      arrived_level = level_arrived[lane].pop_front();
      if (arrived_level !== sent_level)
        $error("LINK CHECK: lane %0d level link dropped or doubled a beat: the merge took %h (last %b) where the traceback handed over %h (last %b)",
               lane, arrived_level[63:0], arrived_level[64], sent_level[63:0], sent_level[64]);
    end
    while (summary_sent[lane].size() > 0 && summary_arrived[lane].size() > 0) begin
      sent_summary = summary_sent[lane].pop_front();
      arrived_summary = summary_arrived[lane].pop_front();
      if (arrived_summary !== sent_summary)
        $error("LINK CHECK: lane %0d summary link dropped or doubled a beat: the merge took %h where the traceback handed over %h",
               lane, arrived_summary, sent_summary);
    end
  endfunction

  // Read the lane number from an instance path
  // The traceback does not know its lane, so the number is taken from the top's
  // generate block gen_lane that holds it.
  function automatic int lane_of(string path);
    string key = "gen_lane[";
    int number = -1;
    for (int start = 0; start + key.len() <= path.len() && number < 0; start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        number = 0;
        for (int at = start + key.len(); at < path.len() && path.getc(at) >= "0" && path.getc(at) <= "9"; at++)
          number = number * 10 + int'(path.getc(at) - "0");
      end
    end
    return number;
  endfunction

endpackage

// Traceback end of a lane's links
module lane_link_source (
  input wire        clk,
  input wire        reset,
  input wire        lvl_valid,
  input wire        lvl_ready,
  input wire [63:0] lvl_data,
  input wire        lvl_last,
  input wire        sum_valid,
  input wire        sum_ready,
  input wire [63:0] sum_data
);

  import lane_link_pkg::*;

  int lane = 0;
  int reset_cycles = 0;
  bit level_held = 1'b0;
  bit summary_held = 1'b0;
  level_beat_t level_offer;
  logic [63:0] summary_offer;

  initial begin
    lane = lane_of($sformatf("%m"));
    if (lane < 0 || lane >= MAX_LANES)
      $error("LINK CHECK: no lane number in the path %m");
  end

  // Arm once reset has held for a few cycles, as the lane's own assertions do
  always @(posedge clk) begin
    if (reset_cycles < ARM_CYCLES)
      reset_cycles <= reset ? reset_cycles + 1 : 0;
  end

  always @(posedge clk) begin
    if (reset_cycles < ARM_CYCLES || reset) begin
      level_held = 1'b0;
      summary_held = 1'b0;
      level_sent[lane].delete();
      summary_sent[lane].delete();
    end else begin
      // Hold an offered beat until it is taken
      if (level_held && !(lvl_valid === 1'b1 && {lvl_last, lvl_data} === level_offer))
        $error("LINK CHECK: lane %0d traceback withdrew or changed an offered level beat: %h (last %b) became %h (last %b, valid %b)",
               lane, level_offer[63:0], level_offer[64], lvl_data, lvl_last, lvl_valid);
      if (summary_held && !(sum_valid === 1'b1 && sum_data === summary_offer))
        $error("LINK CHECK: lane %0d traceback withdrew or changed an offered summary beat: %h became %h (valid %b)",
               lane, summary_offer, sum_data, sum_valid);
      level_held = lvl_valid && !lvl_ready;
      level_offer = {lvl_last, lvl_data};
      summary_held = sum_valid && !sum_ready;
      summary_offer = sum_data;

      // Log the beats handed over
      if (lvl_valid && lvl_ready)
        level_sent[lane].push_back({lvl_last, lvl_data});
      if (sum_valid && sum_ready)
        summary_sent[lane].push_back(sum_data);
      match(lane);
    end
  end

endmodule

// Merge end of the links, and the merge's output
module lane_link_check #(
  parameter int LANES = 2
) (
  input wire                clk,
  input wire                reset,
  input wire                gate_force,
  input wire                order_push,
  input wire [2:0]          order_lane,
  input wire [LANES-1:0]    lane_lvl_valid,
  input wire [LANES-1:0]    lane_lvl_ready,
  input wire [64*LANES-1:0] lane_lvl_data,
  input wire [LANES-1:0]    lane_lvl_last,
  input wire [LANES-1:0]    lane_sum_valid,
  input wire [LANES-1:0]    lane_sum_ready,
  input wire [64*LANES-1:0] lane_sum_data,
  input wire                lvl_valid,
  input wire                lvl_ready,
  input wire [63:0]         lvl_data,
  input wire                lvl_last,
  input wire                sum_valid,
  input wire                sum_ready,
  input wire [63:0]         sum_data
);

  import lane_link_pkg::*;

  int reset_cycles = 0;
  int order [$];
  bit block_ended = 1'b0;
  bit progress = 1'b0;
  level_beat_t level_inside [LANES][$];
  logic [63:0] summary_inside [LANES][$];
  bit level_held [LANES];
  bit summary_held [LANES];
  level_beat_t level_offer [LANES];
  logic [63:0] summary_offer [LANES];

  always @(posedge clk) begin
    if (reset_cycles < ARM_CYCLES)
      reset_cycles <= reset ? reset_cycles + 1 : 0;
  end

  // Check the merge's half of every lane's links
  task automatic take_inputs();
    level_beat_t level;
    logic [63:0] summary;
    for (int lane = 0; lane < LANES; lane++) begin
      level = {lane_lvl_last[lane], lane_lvl_data[64*lane +: 64]};
      summary = lane_sum_data[64*lane +: 64];

      // Hold an offered beat until it is taken
      if (level_held[lane] && !(lane_lvl_valid[lane] === 1'b1 && level === level_offer[lane]))
        $error("LINK CHECK: lane %0d level beat withdrawn or changed at the merge input: %h (last %b) became %h (last %b, valid %b)",
               lane, level_offer[lane][63:0], level_offer[lane][64], level[63:0], level[64], lane_lvl_valid[lane]);
      if (summary_held[lane] && !(lane_sum_valid[lane] === 1'b1 && summary === summary_offer[lane]))
        $error("LINK CHECK: lane %0d summary beat withdrawn or changed at the merge input: %h became %h (valid %b)",
               lane, summary_offer[lane], summary, lane_sum_valid[lane]);
      level_held[lane] = lane_lvl_valid[lane] && !lane_lvl_ready[lane];
      level_offer[lane] = level;
      summary_held[lane] = lane_sum_valid[lane] && !lane_sum_ready[lane];
      summary_offer[lane] = summary;

      // Log the beats taken
      if (lane_lvl_valid[lane] && lane_lvl_ready[lane]) begin
        level_arrived[lane].push_back(level);
        level_inside[lane].push_back(level);
      end
      if (lane_sum_valid[lane] && lane_sum_ready[lane]) begin
        summary_arrived[lane].push_back(summary);
        summary_inside[lane].push_back(summary);
      end
      match(lane);
    end
  endtask

  // Compare what the merge passes on with the head block's lane
  // Blocks leave in the order of their accepted headers, each as its level
  // beats up to the last one and then its summary.
  task automatic check_outputs();
    int lane;
    level_beat_t expected;
    logic [63:0] expected_summary;
    if (lvl_valid && lvl_ready && !gate_force) begin
      if (order.size() == 0) begin
        $error("LINK CHECK: the merge passed on level beat %h with no block accepted", lvl_data);
      end else begin
        lane = order[0];
        if (block_ended)
          $error("LINK CHECK: the merge passed on level beat %h of lane %0d after the block's last one", lvl_data, lane);
        if (level_inside[lane].size() == 0) begin
          $error("LINK CHECK: the merge passed on level beat %h that lane %0d never handed over", lvl_data, lane);
        end else begin
          expected = level_inside[lane].pop_front();
          if ({lvl_last, lvl_data} !== expected)
            $error("LINK CHECK: lane %0d level beat lost or doubled in the merge: it passed on %h (last %b) where %h (last %b) was next",
                   lane, lvl_data, lvl_last, expected[63:0], expected[64]);
          level_checked[lane]++;
          progress = 1'b1;
        end
        block_ended = lvl_last;
      end
    end
    if (sum_valid && sum_ready && !gate_force) begin
      if (order.size() == 0) begin
        $error("LINK CHECK: the merge passed on summary %h with no block accepted", sum_data);
      end else begin
        lane = order.pop_front();
        if (!block_ended)
          $error("LINK CHECK: the merge passed on the summary of lane %0d before the block's last level beat", lane);
        if (summary_inside[lane].size() == 0) begin
          $error("LINK CHECK: the merge passed on summary %h that lane %0d never handed over", sum_data, lane);
        end else begin
          expected_summary = summary_inside[lane].pop_front();
`ifdef LINK_LANE_FIELD
          // Expect the coding lane in bits 60:58, as the merge writes it from release 2.1
          for (int field = 0; field < 3; field++)
            expected_summary[58 + field] = (field < $clog2(LANES)) ? lane[field] : 1'b0;
`endif
          if (sum_data !== expected_summary)
            $error("LINK CHECK: lane %0d summary lost or doubled in the merge: it passed on %h where %h was next",
                   lane, sum_data, expected_summary);
          summary_checked[lane]++;
          progress = 1'b1;
        end
        block_ended = 1'b0;
      end
    end
  endtask

  function automatic bit drained();
    if (order.size() != 0)
      return 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (level_inside[lane].size() != 0 || summary_inside[lane].size() != 0 ||
          level_sent[lane].size() != 0 || summary_sent[lane].size() != 0 ||
          level_arrived[lane].size() != 0 || summary_arrived[lane].size() != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void show_counts();
    for (int lane = 0; lane < LANES; lane++)
      $display("LINK CHECK: %0d level beats and %0d summary beats of lane %0d checked",
               level_checked[lane], summary_checked[lane], lane);
  endfunction

  always @(posedge clk) begin
    if (reset_cycles < ARM_CYCLES || reset) begin
      order.delete();
      block_ended = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        level_held[lane] = 1'b0;
        summary_held[lane] = 1'b0;
        level_inside[lane].delete();
        summary_inside[lane].delete();
        level_arrived[lane].delete();
        summary_arrived[lane].delete();
      end
    end else begin
      take_inputs();
      check_outputs();
      if (order_push) begin
        if (int'(order_lane) >= LANES)
          $error("LINK CHECK: a header was accepted for lane %0d of %0d", order_lane, LANES);
        else
          order.push_back(int'(order_lane));
      end

      // Print the counts whenever the merge has drained
      // The bench prints its verdict last, so the counts are printed while the
      // run goes on, and the last ones printed are the run's totals.
      if (progress && drained()) begin
        show_counts();
        progress = 1'b0;
      end
    end
  end

  // Check at the end that every beat taken was passed on
  final begin
    int total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += level_checked[lane] + summary_checked[lane];
      if (level_sent[lane].size() + level_arrived[lane].size() + level_inside[lane].size() != 0)
        $error("LINK CHECK: lane %0d level beats still on their way at the end: %0d from the traceback, %0d at the merge input, %0d in the merge",
               lane, level_sent[lane].size(), level_arrived[lane].size(), level_inside[lane].size());
      if (summary_sent[lane].size() + summary_arrived[lane].size() + summary_inside[lane].size() != 0)
        $error("LINK CHECK: lane %0d summary beats still on their way at the end: %0d from the traceback, %0d at the merge input, %0d in the merge",
               lane, summary_sent[lane].size(), summary_arrived[lane].size(), summary_inside[lane].size());
    end
    if (total == 0)
      $error("LINK CHECK: no beat checked on any lane");
  end

endmodule

// Bind to the traceback outputs and to the merge inputs
bind dqe_traceback lane_link_source u_link_source (
  .clk       (clk),
  .reset     (reset),
  .lvl_valid (lvl_valid),
  .lvl_ready (lvl_ready),
  .lvl_data  (lvl_data),
  .lvl_last  (lvl_last),
  .sum_valid (sum_valid),
  .sum_ready (sum_ready),
  .sum_data  (sum_data)
);

bind dqe_out_merge lane_link_check #(.LANES(LANES)) u_link_check (
  .clk            (clk),
  .reset          (reset),
  .gate_force     (gate_force),
  .order_push     (order_push),
  .order_lane     (order_lane),
  .lane_lvl_valid (lane_lvl_valid),
  .lane_lvl_ready (lane_lvl_ready),
  .lane_lvl_data  (lane_lvl_data),
  .lane_lvl_last  (lane_lvl_last),
  .lane_sum_valid (lane_sum_valid),
  .lane_sum_ready (lane_sum_ready),
  .lane_sum_data  (lane_sum_data),
  .lvl_valid      (lvl_valid),
  .lvl_ready      (lvl_ready),
  .lvl_data       (lvl_data),
  .lvl_last       (lvl_last),
  .sum_valid      (sum_valid),
  .sum_ready      (sum_ready),
  .sum_data       (sum_data)
);
