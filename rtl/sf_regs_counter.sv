// Saturating error counter, cleared by any write.
// The low byte adds the events of the cycle and passes its carry to the upper
// part through a register, so no path carries through all 32 bits. A read
// adds the pending carry back in, and a counter that would pass the top of
// its range sticks at all ones.
module sf_regs_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       event_pulse,
  input  logic             clear,
  output logic [WIDTH-1:0] value
);

  localparam int HIGH_BITS = WIDTH - 8;

  logic [2:0]           increment;
  logic [8:0]           low_sum;
  logic [7:0]           low;
  logic [HIGH_BITS-1:0] high;
  logic                 carry;
  logic                 saturated;
  logic                 overflow;
  logic                 counter_clk;

  always_comb begin
    increment = 3'd0;
    for (int b = 0; b < 4; b++)
      increment = increment + {2'b00, event_pulse[b]};
  end

  assign low_sum = {1'b0, low} + {6'd0, increment};
  assign overflow = (&high) & (carry | low_sum[8]);

  sf_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (~rst_n | clear | (~saturated & (|event_pulse | carry))),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // a write wins over events in the same cycle
  always_ff @(posedge counter_clk)
    if (!rst_n | clear) begin
      low <= 8'd0;
      high <= '0;
      carry <= 1'b0;
      saturated <= 1'b0;
    end else if (overflow) begin
      saturated <= 1'b1;
    end else begin
      low <= low_sum[7:0];
      carry <= low_sum[8];
      high <= high + {{(HIGH_BITS - 1){1'b0}}, carry};
    end

  assign value = saturated ? '1 : {high + {{(HIGH_BITS - 1){1'b0}}, carry}, low};

endmodule
