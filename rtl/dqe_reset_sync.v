// Reset synchronizer

module dqe_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire port_close,
  output wire gate_force,
  output wire logic_reset
);

  wire in_reset;
  reg  late_port;
  reg  late_gate;
  reg  late_logic;

  // Synchronize assertion and release
  dqe_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (in_reset)
  );

  // Delay the logic reset one cycle
  // Three equal flops split the load, so the port gating never waits on the
  // fanout of the logic reset or of the clock-gate override.
  always @(posedge clk) begin
    late_port <= in_reset;
    late_gate <= in_reset;
    late_logic <= in_reset;
  end

  // Close ports and open gates a cycle ahead of the logic reset
  assign port_close = in_reset | late_port;
  assign gate_force = in_reset | late_gate;
  assign logic_reset = late_logic;

endmodule
