// Lost clock edge in the sign-off's simulator, cut down from the slice testbench
// The core-clock process resumes at 18.3 ns, right after the ring clock rises,
// and its @(negedge clk_ring) swallows that rising edge for the always block,
// which has waited on it since 8.3 ns. Every order of the two processes must
// count every edge, so seen must equal made.
`timescale 1ns/1ps
module ring_edge_lost;

  real  period_ns = 1.0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  int   made = 0;
  int   seen = 0;

  // clocks as the testbench makes them
  initial forever #(period_ns / 2.0) clk_core = ~clk_core;

  initial begin
    #3.3;
    forever begin
      #(10.0 / 2.0) clk_ring = ~clk_ring;
      if (clk_ring)
        made++;
    end
  end

  always @(posedge clk_ring)
    seen++;

  // reset_mid: core reset on a ring falling edge, ring access 5 ns later
  initial begin
    repeat (13) @(negedge clk_core);
    #(period_ns * 0.3);
    #(5.0);
    @(negedge clk_ring);
    #(40.0);
    $display("ring rising edges: made %0d, seen %0d", made, seen);
    if (seen != made)
      $error("%0d ring rising edges lost", made - seen);
    $finish;
  end

endmodule
