// ---------------------------------------------------------------------------
// reset_sync.sv : reset release synchronizer with test bypass
// ---------------------------------------------------------------------------

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stages <= {stages[0], rst_in_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end

  // Scan shift drives the reset straight from the port. The bypass is a
  // cell of its own, so that synthesis cannot fold the port into the logic
  // behind the reset, where test_mode = 0 would no longer cut it off.
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[1]),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
