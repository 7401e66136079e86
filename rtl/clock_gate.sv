// ---------------------------------------------------------------------------
// clock_gate.sv : integrated clock gate cell of the kit
// ---------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell is instantiated, not inferred, so that synthesis keeps it
  // and every simulation uses the cell's own latch timing.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
