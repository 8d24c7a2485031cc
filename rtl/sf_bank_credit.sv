// Victim store credits of one bank.
// A credit that comes back while credit waits are outstanding is reserved,
// because the wake that returns it lets the oldest credit waiter replay and
// that replay must find it. A replay that does not need its reserved credit
// frees it.
module sf_bank_credit
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic give_back,
  input  logic replay,
  input  logic need,
  output logic granted,
  output logic wait_credit
);

  localparam int COUNT_BITS = $clog2(STORE_CREDITS + 1);

  logic [COUNT_BITS-1:0] free;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] waiting;
  logic                  use_reserved;
  logic                  use_free;

  // a replay holds a reservation whether or not it needs a credit now
  assign use_reserved = replay && (reserved != '0);
  assign use_free = need && !use_reserved && (free != '0);
  assign granted = need && (use_reserved || use_free);
  assign wait_credit = need && !granted;

  always_ff @(posedge clk)
    if (!rst_n) begin
      free <= COUNT_BITS'(STORE_CREDITS);
      reserved <= '0;
      waiting <= '0;
    end else begin
      if (give_back) begin
        if (waiting != '0) begin
          waiting <= waiting - 1'b1;
          reserved <= reserved + 1'b1;
        end else begin
          free <= free + 1'b1;
        end
      end else begin
        if (use_reserved)
          reserved <= reserved - 1'b1;
        if (use_reserved && !need)
          free <= free + 1'b1;
        if (use_free)
          free <= free - 1'b1;
        if (wait_credit)
          waiting <= waiting + 1'b1;
      end
    end

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) give_back |-> !(replay || need));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) give_back && waiting == '0 |-> free != COUNT_BITS'(STORE_CREDITS));

endmodule
