// Pending bit of every set: a victim of the set is still being invalidated.
// The decision stage marks or clears a bit, and the change reaches the array a
// cycle later. The bit for the next decision is read a stage early, so it
// takes in the clear now in the decision stage and the change still on its
// way to the array. A mark can't meet that read, because a read never follows
// another read of any set in the next cycle.
module sf_bank_pending
  import sf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // lookup for the transfer in stage 4
  input  logic                look,
  input  logic [SET_BITS-1:0] look_set,
  output logic                pending,

  // changes from the decision stage
  input  logic [SET_BITS-1:0] set,
  input  logic                mark,
  input  logic                clear
);

  logic [SETS-1:0]     bits;
  logic                change;
  logic                change_mark;
  logic [SET_BITS-1:0] change_set;
  logic                stored;

  // change on its way to the array
  always_ff @(posedge clk)
    if (!rst_n) begin
      change <= 1'b0;
      change_mark <= 1'b0;
    end else begin
      change <= mark || clear;
      change_mark <= mark;
    end

  always_ff @(posedge clk)
    change_set <= set;

  // one flop per set, each with its own load
  for (genvar s = 0; s < SETS; s++) begin : g_bit
    always_ff @(posedge clk)
      if (!rst_n)
        bits[s] <= 1'b0;
      else if (change && change_set == SET_BITS'(s))
        bits[s] <= change_mark;
  end

  // lookup with both changes in front of the array
  always_comb begin
    stored = bits[look_set];
    if (change && change_set == look_set)
      stored = change_mark;
    if (clear && set == look_set)
      stored = 1'b0;
  end

  always_ff @(posedge clk)
    if (look)
      pending <= stored;

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(mark && clear));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(look && mark));

endmodule
