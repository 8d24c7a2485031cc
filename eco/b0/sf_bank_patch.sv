// Saturation flag of revision B0, on the bank's A0 registers
// The flag reads A0's kept net count_saturating, which the layout holds with
// its logic. The reset comes inverted from its A0 flop, because the kit's
// scan flop has only QN.
module sf_bank_patch (
  input  logic clk,
  input  logic in_reset,
  input  logic count_saturating,
  output logic saturated_out
);

  logic saturated;

  always_ff @(posedge clk)
    if (in_reset)
      saturated <= 1'b0;
    else if (count_saturating)
      saturated <= 1'b1;

  assign saturated_out = saturated;

endmodule
