// Simulation view of ICGx1_ASAP7_75t_L

// The kit ships a Verilog view of the RVT clock gate only. The LVT cell has the
// same function, so it is simulated with the kit's RVT view.
module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
