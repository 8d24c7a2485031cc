// East egress: response capture beside each bank, a twelve-entry response
// queue written by up to four banks a cycle, and the east output registers
// for responses and invalidates with their credits. A flit is loaded into an
// output register only while its channel holds a credit, so it leaves the
// pins in the next cycle.
module sf_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  rsp_valid,
  input  logic [15:0] rsp_hdr [4],
  input  logic [63:0] rsp_vector [4],

  input  logic         inv_valid,
  input  logic [127:0] inv_flit,
  output logic         inv_ready,

  output logic         response_sent,

  output logic         east_rsp_valid,
  output logic [15:0]  east_rsp_hdr,
  output logic [63:0]  east_rsp_flit,
  input  logic         east_rsp_credit,
  output logic         east_binv_valid,
  output logic [127:0] east_binv_flit,
  input  logic         east_binv_credit,
  output logic         east_link_up,
  input  logic         east_peer_up
);

  localparam int DEPTH = 12;
  localparam int RSP_BITS = 16 + 64;

  // capture beside each bank
  logic [3:0]          capture_valid;
  logic [RSP_BITS-1:0] capture [4];

  sf_egress_capture u_capture0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid[0]),
    .rsp_hdr       (rsp_hdr[0]),
    .rsp_vector    (rsp_vector[0]),
    .capture_valid (capture_valid[0]),
    .capture       (capture[0])
  );

  sf_egress_capture u_capture1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid[1]),
    .rsp_hdr       (rsp_hdr[1]),
    .rsp_vector    (rsp_vector[1]),
    .capture_valid (capture_valid[1]),
    .capture       (capture[1])
  );

  sf_egress_capture u_capture2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid[2]),
    .rsp_hdr       (rsp_hdr[2]),
    .rsp_vector    (rsp_vector[2]),
    .capture_valid (capture_valid[2]),
    .capture       (capture[2])
  );

  sf_egress_capture u_capture3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid[3]),
    .rsp_hdr       (rsp_hdr[3]),
    .rsp_vector    (rsp_vector[3]),
    .capture_valid (capture_valid[3]),
    .capture       (capture[3])
  );

  // merge into the queue
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [3:0] position [4];
  logic [2:0] written;

  function automatic logic [3:0] wrap(input logic [4:0] value);
    wrap = value >= 5'(DEPTH) ? 4'(value - 5'(DEPTH)) : value[3:0];
  endfunction

  always_comb begin
    written = 3'd0;
    for (int b = 0; b < 4; b++) begin
      position[b] = wrap({1'b0, write_pointer} + {2'b00, written});
      written = written + {2'b00, capture_valid[b]};
    end
  end

  // Entry q takes its data from lane q mod 4. The captures of one cycle go
  // to consecutive entries and the depth is a multiple of four, so each lane
  // needs a single four-way choice.
  logic [RSP_BITS-1:0] lane [4];

  always_comb
    for (int l = 0; l < 4; l++) begin
      lane[l] = '0;
      for (int b = 0; b < 4; b++)
        lane[l] = lane[l] | ((capture_valid[b] & (position[b][1:0] == 2'(l))) ? capture[b] : '0);
    end

  logic [RSP_BITS-1:0] queue [DEPTH];

  for (genvar q = 0; q < DEPTH; q++) begin : g_queue
    logic [3:0] hit;
    logic       queue_clk;

    for (genvar b = 0; b < 4; b++) begin : g_hit
      assign hit[b] = capture_valid[b] & (position[b] == 4'(q));
    end

    sf_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (|hit),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    logic [RSP_BITS-1:0] entry;

    always_ff @(posedge queue_clk)
      entry <= lane[q % 4];

    assign queue[q] = entry;
  end

  // east link
  logic peer_up;
  logic link_up;

  always_ff @(posedge clk)
    if (!rst_n) begin
      peer_up <= 1'b0;
      east_link_up <= 1'b0;
    end else begin
      peer_up <= east_peer_up;
      east_link_up <= 1'b1;
    end

  assign link_up = east_link_up & peer_up;

  // credits, returned pulses registered at the pins
  logic       rsp_credit_in;
  logic       binv_credit_in;
  logic [4:0] rsp_credits;
  logic [4:0] binv_credits;
  logic       rsp_send;
  logic       binv_send;

  always_ff @(posedge clk)
    if (!rst_n) begin
      rsp_credit_in <= 1'b0;
      binv_credit_in <= 1'b0;
    end else begin
      rsp_credit_in <= east_rsp_credit;
      binv_credit_in <= east_binv_credit;
    end

  assign rsp_send = link_up & |rsp_credits & |count;
  assign inv_ready = link_up & |binv_credits;
  assign binv_send = inv_ready & inv_valid;

  always_ff @(posedge clk)
    if (!rst_n) begin
      rsp_credits <= 5'd0;
      binv_credits <= 5'd0;
    end else if (!link_up) begin
      rsp_credits <= 5'd0;
      binv_credits <= 5'd0;
    end else begin
      rsp_credits <= rsp_credits - {4'd0, rsp_send} + {4'd0, rsp_credit_in};
      binv_credits <= binv_credits - {4'd0, binv_send} + {4'd0, binv_credit_in};
    end

  // queue pointers
  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= wrap({1'b0, write_pointer} + {2'b00, written});
      read_pointer <= wrap({1'b0, read_pointer} + {4'd0, rsp_send});
      count <= count + {2'b00, written} - {4'd0, rsp_send};
    end

  // east output registers
  logic rsp_out_clk;
  logic binv_out_clk;

  sf_clock_gate u_rsp_out_gate (
    .clk       (clk),
    .enable    (rsp_send),
    .scan_en   (scan_en),
    .gated_clk (rsp_out_clk)
  );

  sf_clock_gate u_binv_out_gate (
    .clk       (clk),
    .enable    (binv_send),
    .scan_en   (scan_en),
    .gated_clk (binv_out_clk)
  );

  always_ff @(posedge rsp_out_clk)
    {east_rsp_hdr, east_rsp_flit} <= queue[read_pointer];

  always_ff @(posedge binv_out_clk)
    east_binv_flit <= inv_flit;

  always_ff @(posedge clk)
    if (!rst_n) begin
      east_rsp_valid <= 1'b0;
      east_binv_valid <= 1'b0;
    end else begin
      east_rsp_valid <= rsp_send;
      east_binv_valid <= binv_send;
    end

  assign response_sent = east_rsp_valid;

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  // the slots keep the queue from overflowing, and the next stop never
  // returns more than 31 credits
  always_ff @(posedge clk)
    if (rst_n && checks_on) begin
      assert (count <= 5'(DEPTH));
      assert (!(link_up & rsp_credit_in & ~rsp_send & (rsp_credits == 5'd31)));
      assert (!(link_up & binv_credit_in & ~binv_send & (binv_credits == 5'd31)));
    end

endmodule
