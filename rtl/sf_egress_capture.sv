// Response capture register, placed in the spine beside its bank.
module sf_egress_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rsp_valid,
  input  logic [15:0] rsp_hdr,
  input  logic [63:0] rsp_vector,
  output logic        capture_valid,
  output logic [79:0] capture
);

  logic capture_clk;

  sf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk)
    capture <= {rsp_hdr, rsp_vector};

  always_ff @(posedge clk)
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= rsp_valid;

endmodule
