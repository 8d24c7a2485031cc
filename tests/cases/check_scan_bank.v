// Broken chains for the scan check: chain 1 has an odd inverter, so two flops
// give an inverted bit, and chain 2 has a flop whose scan input is tied low.
module sf_bank (clk_core, rst_core_n, scan_en, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire low;
  wire a0, a1, b0, b1, c0;

  TIELOx1_ASAP7_75t_L tie (.L(low));

  SDFHx1_ASAP7_75t_L f00 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L f01 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L f02 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(a1), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_L f10 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  INVx1_ASAP7_75t_L i10 (.A(b0), .Y(b1));
  SDFHx1_ASAP7_75t_SL f11 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(b1), .QN(scan_out[1]));

  SDFHx1_ASAP7_75t_L f20 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
  SDFHx1_ASAP7_75t_L f21 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(low), .QN(scan_out[2]));

  SDFHx1_ASAP7_75t_L f30 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
endmodule
