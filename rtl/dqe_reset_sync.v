// Reset synchronizer

module dqe_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire port_close,
  output wire logic_reset
);

  wire in_reset;
  reg  in_reset_late;

  // Synchronize assertion and release
  dqe_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (in_reset)
  );

  // Delay the logic reset one cycle
  always @(posedge clk) begin
    in_reset_late <= in_reset;
  end

  // Close ports a cycle ahead of the logic reset
  assign port_close = in_reset | in_reset_late;
  assign logic_reset = in_reset_late;

endmodule
