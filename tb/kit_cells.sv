// ---------------------------------------------------------------------------
// kit_cells.sv : functional models of two kit cells
// ---------------------------------------------------------------------------

// Only the bench build of tb/bench.mk reads this file. The sign-off bench
// makes its own cell models from Liberty.

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
