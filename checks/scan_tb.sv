// Scan shift through every chain of a placed netlist
// Defines: DUT (module), CHAINS (scan ports), LIMIT (cycles at most before a
// chain must show its pattern), FLOPS (scan flops in the netlist), RING (the
// top's second clock and reset).
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = `CHAINS;
  localparam int LIMIT = `LIMIT;
  localparam int FLOPS = `FLOPS;
  localparam int COMPARE = 256;

  reg               clk = 1'b0;
  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
  wire [CHAINS-1:0] scan_out;

  // shift at 100 MHz
  always #5 clk = ~clk;

  `DUT dut (
    .clk_core   (clk),
`ifdef RING
    .clk_ring   (clk),
    .rst_ring_n (1'b1),
`endif
    .rst_core_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  reg          sent [0:CHAINS-1][0:LIMIT+COMPARE];
  integer      length [0:CHAINS-1];
  reg          inverted [0:CHAINS-1];
  integer      matched [0:CHAINS-1];
  integer      faults [0:CHAINS-1];
  reg   [31:0] state [0:CHAINS-1];
  integer      cycle;
  integer      chain;
  integer      done;
  integer      total;
  integer      failed;
  reg          bit_out;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      matched[chain] = 0;
      faults[chain] = 0;
      state[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
    end

    // One bit into every chain per cycle, applied and sampled on the falling
    // edge, so a sample in cycle t shows what went in L flops earlier.
    done = 0;
    cycle = 0;
    while (done < CHAINS && cycle <= LIMIT + COMPARE) begin
      @(negedge clk);
      done = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        bit_out = scan_out[chain];
        if (length[chain] < 0 && (bit_out === 1'b0 || bit_out === 1'b1)) begin
          length[chain] = cycle;
          inverted[chain] = bit_out ^ sent[chain][0];
        end
        if (length[chain] >= 0 && matched[chain] < COMPARE) begin
          if (bit_out !== (sent[chain][cycle - length[chain]] ^ inverted[chain]))
            faults[chain] = faults[chain] + 1;
          matched[chain] = matched[chain] + 1;
        end
        if (matched[chain] >= COMPARE)
          done = done + 1;

        // xorshift pattern
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      cycle = cycle + 1;
    end

    total = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("chain %0d: nothing known at scan_out within %0d cycles: FAIL", chain, LIMIT + COMPARE);
        failed = failed + 1;
      end else if (faults[chain] != 0) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong: FAIL", chain, length[chain], faults[chain], matched[chain]);
        failed = failed + 1;
      end else if (inverted[chain] != length[chain] % 2) begin
        $display("chain %0d: %0d flops, but the pattern comes out %0s: FAIL", chain, length[chain],
                 inverted[chain] ? "inverted" : "plain");
        failed = failed + 1;
      end else
        $display("chain %0d: %0d flops, pattern out %0s, %0d bits compared: pass", chain, length[chain],
                 inverted[chain] ? "inverted" : "plain", matched[chain]);
      if (length[chain] > 0)
        total = total + length[chain];
    end

    $display("%0d flops in %0d chains, %0d scan flops in the netlist", total, CHAINS, FLOPS);
    if (failed != 0) begin
      $display("check scan: FAIL (%0d of %0d chains)", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end else if (total != FLOPS) begin
      $display("check scan: FAIL (%0d scan flops in no chain)", FLOPS - total);
      $fatal(1, "scan shift failed");
    end
    $display("check scan: pass (%0d chains, %0d flops)", CHAINS, total);
    $finish;
  end

endmodule
