// ---------------------------------------------------------------------------
// revision_field.sv : revision number of the ID register
// ---------------------------------------------------------------------------

module revision_field #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    revision_bit #(
      .VALUE (REVISION[index])
    ) u_bit (
      .value (revision[index])
    );
  end

endmodule
