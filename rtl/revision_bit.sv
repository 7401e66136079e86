// ---------------------------------------------------------------------------
// revision_bit.sv : one revision bit set in metal
// ---------------------------------------------------------------------------

module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic tie_high;
  logic tie_low;

  // Both ties are placed whatever the value, so that a later revision can
  // flip the bit by moving the output wire from one tie to the other in
  // metal alone. The tie that is not chosen drives nothing.
  sg13g2_tiehi u_tie_high (
    .L_HI (tie_high)
  );

  sg13g2_tielo u_tie_low (
    .L_LO (tie_low)
  );

  assign value = VALUE ? tie_high : tie_low;

endmodule
