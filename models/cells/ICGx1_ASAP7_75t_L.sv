// Clock-gate cell for the project's own lint and simulation runs; the kit
// ships a model of the R flavour only. Sign-off brings its own.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
