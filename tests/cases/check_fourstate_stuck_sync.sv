// Broken synchronizer for the four-state check: its stages load only in
// reset, so with rst_n tied high (the reset synchronizers) q never leaves X.
module sf_sync #(
  parameter int STAGES = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk)
    if (!rst_n)
      stage <= {STAGES{RESET_VALUE}};

  assign q = stage[STAGES-1];

endmodule
