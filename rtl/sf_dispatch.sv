// Dispatch register toward the four banks, with the banks' input credits and
// the egress response slots. Every request holds one slot from dispatch until
// its response leaves the east output register, or until its bank sends it
// back to wait, so withheld east credits stop dispatch here.
module sf_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic        issue_notice,
  input  logic        issue_replay,
  input  logic [3:0]  issue_id,
  input  logic [15:0] issue_hdr,
  input  logic [32:0] issue_region,
  input  logic [2:0]  issue_line,
  output logic [3:0]  bank_ready,
  output logic        slot_ready,

  input  logic [3:0]  bank_credit,
  input  logic        response_sent,
  input  logic [2:0]  slot_release,

  output logic [3:0]  bank_valid,
  output logic        bank_notice,
  output logic        bank_replay,
  output logic [3:0]  bank_id,
  output logic [15:0] bank_hdr,
  output logic [2:0]  bank_line,
  output logic [7:0]  bank_set,
  output logic [22:0] bank_tag
);

  localparam int BANK_CREDITS = 4;
  localparam int SLOTS = 12;

  // dispatch register
  logic [1:0] issue_bank;
  logic       dispatch_clk;

  assign issue_bank = issue_region[1:0];

  sf_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    bank_notice <= issue_notice;
    bank_replay <= issue_replay;
    bank_id <= issue_id;
    bank_hdr <= issue_hdr;
    bank_line <= issue_line;
    bank_set <= issue_region[9:2];
    bank_tag <= issue_region[32:10];
  end

  always_ff @(posedge clk)
    if (!rst_n)
      bank_valid <= 4'h0;
    else
      for (int b = 0; b < 4; b++)
        bank_valid[b] <= issue_valid & (issue_bank == 2'(b));

  // bank input credits
  logic [2:0] credit [4];

  for (genvar b = 0; b < 4; b++) begin : g_credit
    logic spend;

    assign spend = issue_valid & (issue_bank == 2'(b));
    assign bank_ready[b] = |credit[b];

    logic [2:0] kept;

    // the late spend selects between two sums
    assign kept = credit[b] + {2'b00, bank_credit[b]};

    always_ff @(posedge clk)
      if (!rst_n)
        credit[b] <= 3'(BANK_CREDITS);
      else
        credit[b] <= spend ? kept - 3'd1 : kept;
  end

  // egress response slots
  logic [4:0] slots;
  logic [4:0] slots_kept;
  logic       slot_take;

  assign slot_take = issue_valid & ~issue_notice;
  assign slot_ready = |slots;
  assign slots_kept = slots + {4'd0, response_sent} + {2'b00, slot_release};

  always_ff @(posedge clk)
    if (!rst_n)
      slots <= 5'(SLOTS);
    else
      slots <= slot_take ? slots_kept - 5'd1 : slots_kept;

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  // counters stay in range
  always_ff @(posedge clk)
    if (rst_n && checks_on)
      assert (slots <= 5'(SLOTS));

endmodule
