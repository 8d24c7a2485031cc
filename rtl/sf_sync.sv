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

  // first stage is not a scan flop
  always_ff @(posedge clk)
    if (!rst_n)
      stage <= {STAGES{RESET_VALUE}};
    else
      stage <= {stage[STAGES-2:0], d};

  assign q = stage[STAGES-1];

endmodule
