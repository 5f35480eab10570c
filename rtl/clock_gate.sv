// Latch-based clock gate with scan enable, one kit cell.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate is held open while rst_n is low, which for most gates is the
  // reset of their domain. A simulation that starts with the reset already
  // low sees no falling edge of it, so a flop behind a closed gate would
  // keep its start value until the gate opened.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
