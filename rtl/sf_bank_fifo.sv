// Small transfer queue with a clock gate on every entry
module sf_bank_fifo
  import sf_bank_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  logic      push,
  input  transfer_t push_data,
  input  logic      pop,
  output logic      empty,
  output transfer_t head
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  transfer_t               entry [DEPTH];

  // pointers
  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    transfer_t value;

    always_ff @(posedge entry_clk)
      value <= push_data;

    assign entry[i] = value;
  end

  assign empty = (count == '0);
  assign head = entry[read_pointer];

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(push && !pop && count == (POINTER_BITS+1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(pop && empty));

endmodule
