// Assertion enable: off from power-up until the first reset, so that checks
// ignore the random state before reset has acted. It drives assertions only.
module sf_checks_on (
  input  logic clk,
  input  logic rst_n,
  output logic on
);

  logic seen;

  initial
    seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      seen <= 1'b1;

  assign on = seen;

endmodule
