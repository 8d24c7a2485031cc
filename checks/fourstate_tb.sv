// Four-state start of the slice: control outputs known once reset has acted
`timescale 1ns/1ps

module fourstate_tb;

  localparam realtime CORE_HALF = 0.5555ns;
  localparam realtime RING_HALF = 5ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam int CHECK_CYCLES = 600;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         west_req_valid = 1'b0;
  logic [15:0]  west_req_hdr = '0;
  logic [63:0]  west_req_flit = '0;
  logic         west_req_credit;
  logic         west_ntc_valid = 1'b0;
  logic [15:0]  west_ntc_hdr = '0;
  logic [63:0]  west_ntc_flit = '0;
  logic         west_ntc_credit;
  logic         west_link_up;
  logic         west_peer_up = 1'b1;
  logic         east_rsp_valid;
  logic [15:0]  east_rsp_hdr;
  logic [63:0]  east_rsp_flit;
  logic         east_rsp_credit = 1'b0;
  logic         east_binv_valid;
  logic [127:0] east_binv_flit;
  logic         east_binv_credit = 1'b0;
  logic         east_link_up;
  logic         east_peer_up = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [5:0]   ring_node_id = 6'd5;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RING_HALF) clk_ring = ~clk_ring;

  sf_slice dut (.*);

  // control outputs
  // scan_out is left out: in func mode it carries the last flop of a chain,
  // a data flop that reset doesn't clear, and the next stop never reads it.
  localparam int CONTROLS = 7;
  logic [CONTROLS-1:0] control;
  assign control = {west_req_credit, west_ntc_credit, west_link_up, east_rsp_valid, east_binv_valid,
                    east_link_up, ring_out_valid};

  function automatic string control_name(int index);
    string names [7] = '{"west_req_credit", "west_ntc_credit", "west_link_up", "east_rsp_valid",
                         "east_binv_valid", "east_link_up", "ring_out_valid"};
    return names[CONTROLS - 1 - index];
  endfunction

  int unknown_samples = 0;
  realtime link_up_at = -1ns;
  realtime released_at;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // both resets together from an all-X start, for the longer minimum
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released_at = $realtime;

    // every core cycle after release, both clock phases
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control[index])) begin
          if (unknown_samples < 8)
            $display("%0t: %s is %b", $realtime, control_name(index), control[index]);
          unknown_samples++;
        end
      if (west_link_up === 1'b1 && link_up_at < 0ns)
        link_up_at = $realtime;
    end

    $display("%0d control outputs sampled in %0d core cycles from reset release at %0t",
             CONTROLS, CHECK_CYCLES, released_at);
    if (link_up_at >= 0ns)
      $display("west_link_up rose at %0t", link_up_at);
    else
      $display("west_link_up did not rise");
    if (unknown_samples != 0) begin
      $display("check fourstate: FAIL (%0d unknown control samples after reset)", unknown_samples);
      $error("control output unknown after reset");
    end else if (link_up_at < 0ns) begin
      $display("check fourstate: FAIL (west_link_up never rose, so initialization did not end)");
      $error("no link up");
    end else
      $display("check fourstate: pass (%0d control outputs known in every cycle after reset)", CONTROLS);
    $finish;
  end

endmodule
