// Saturation flag of revision B0, on the bank's A0 registers
// The patch reads the flops themselves, since A0's kept net count_saturating
// has no load and layout removes it with its logic. Every input is the
// inverted output of an A0 flop, because the kit's scan flop has only QN, so
// the patch needs no inverter on any of them.
module sf_bank_patch (
  input  logic        clk,
  input  logic        in_reset,
  input  logic        writeback_idle,
  input  logic        completion_idle,
  input  logic [31:0] counts_inverted,
  output logic        saturated_out
);

  logic [7:0] line_saturated;
  logic       saturated;

  for (genvar l = 0; l < 8; l++) begin : g_line
    assign line_saturated[l] = ~|counts_inverted[4 * l +: 4];
  end

  always_ff @(posedge clk)
    if (in_reset)
      saturated <= 1'b0;
    else if (!writeback_idle && !completion_idle && |line_saturated)
      saturated <= 1'b1;

  assign saturated_out = saturated;

endmodule
