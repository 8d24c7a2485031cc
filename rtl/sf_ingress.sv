// West ingress: the request and notice channels and the west link state.
// A request must not pass a notice to its region that arrived before it or
// in the same cycle. When a request is captured we compare it with every
// notice still buffered and keep a mask of the notice slots it must wait for.
// The mask loses a bit as each notice leaves, and the request stays at its
// channel head until the mask is empty.
module sf_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        banks_ready,

  input  logic        west_req_valid,
  input  logic [15:0] west_req_hdr,
  input  logic [63:0] west_req_flit,
  output logic        west_req_credit,
  input  logic        west_ntc_valid,
  input  logic [15:0] west_ntc_hdr,
  input  logic [63:0] west_ntc_flit,
  output logic        west_ntc_credit,
  output logic        west_link_up,
  input  logic        west_peer_up,

  output logic        req_head_valid,
  output logic        req_head_hold,
  output logic [15:0] req_head_hdr,
  output logic [32:0] req_head_region,
  output logic [2:0]  req_head_line,
  input  logic        req_pop,

  output logic        ntc_head_valid,
  output logic [15:0] ntc_head_hdr,
  output logic [32:0] ntc_head_region,
  output logic [2:0]  ntc_head_line,
  input  logic        ntc_pop
);

  // link state
  logic peer_up;
  logic link_up;

  always_ff @(posedge clk)
    if (!rst_n) begin
      peer_up <= 1'b0;
      west_link_up <= 1'b0;
    end else begin
      peer_up <= west_peer_up;
      west_link_up <= banks_ready;
    end

  assign link_up = west_link_up & peer_up;

  // channels
  // the slot view is used on the notice channel only
  /* verilator lint_off UNUSEDSIGNAL */
  logic        req_head_from_pin;
  logic        req_pin_valid;
  logic [32:0] req_pin_region;
  logic [7:0]  req_slot_valid;
  logic [32:0] req_slot_region [8];
  logic [7:0]  req_slot_pop;
  logic [7:0]  req_slot_write;
  logic [2:0]  req_read_pointer;

  logic        ntc_head_from_pin;
  logic        ntc_pin_valid;
  logic [32:0] ntc_pin_region;
  logic [7:0]  ntc_slot_valid;
  logic [32:0] ntc_slot_region [8];
  logic [7:0]  ntc_slot_pop;
  logic [7:0]  ntc_slot_write;
  logic [2:0]  ntc_read_pointer;
  /* verilator lint_on UNUSEDSIGNAL */

  sf_ingress_channel u_req (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_up       (link_up),
    .west_valid    (west_req_valid),
    .west_hdr      (west_req_hdr),
    .west_flit     (west_req_flit),
    .west_credit   (west_req_credit),
    .head_valid    (req_head_valid),
    .head_from_pin (req_head_from_pin),
    .head_hdr      (req_head_hdr),
    .head_region   (req_head_region),
    .head_line     (req_head_line),
    .pop           (req_pop),
    .pin_valid     (req_pin_valid),
    .pin_region    (req_pin_region),
    .slot_valid    (req_slot_valid),
    .slot_region   (req_slot_region),
    .slot_pop      (req_slot_pop),
    .slot_write    (req_slot_write),
    .read_pointer  (req_read_pointer)
  );

  sf_ingress_channel u_ntc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_up       (link_up),
    .west_valid    (west_ntc_valid),
    .west_hdr      (west_ntc_hdr),
    .west_flit     (west_ntc_flit),
    .west_credit   (west_ntc_credit),
    .head_valid    (ntc_head_valid),
    .head_from_pin (ntc_head_from_pin),
    .head_hdr      (ntc_head_hdr),
    .head_region   (ntc_head_region),
    .head_line     (ntc_head_line),
    .pop           (ntc_pop),
    .pin_valid     (ntc_pin_valid),
    .pin_region    (ntc_pin_region),
    .slot_valid    (ntc_slot_valid),
    .slot_region   (ntc_slot_region),
    .slot_pop      (ntc_slot_pop),
    .slot_write    (ntc_slot_write),
    .read_pointer  (ntc_read_pointer)
  );

  // captured request against buffered notices
  logic [7:0] pin_match_slot;
  logic       pin_match_pin;
  logic [7:0] pin_mask;
  logic       pin_hold;

  for (genvar s = 0; s < 8; s++) begin : g_match
    assign pin_match_slot[s] = ntc_slot_valid[s] & (req_pin_region == ntc_slot_region[s]);
  end

  assign pin_match_pin = ntc_pin_valid & (req_pin_region == ntc_pin_region);
  assign pin_hold = |pin_match_slot | pin_match_pin;
  assign pin_mask = pin_match_slot | (ntc_slot_write & {8{pin_match_pin}});

  // Wait masks of buffered requests lose a bit one cycle after its notice
  // left, which keeps the table search out of this path. The request is held
  // one cycle longer at worst.
  logic [7:0] wait_mask [8];
  logic [7:0] ntc_slot_popped;

  always_ff @(posedge clk)
    if (!rst_n)
      ntc_slot_popped <= 8'h00;
    else
      ntc_slot_popped <= ntc_slot_pop;

  for (genvar s = 0; s < 8; s++) begin : g_mask
    always_ff @(posedge clk)
      if (req_slot_write[s])
        wait_mask[s] <= pin_mask;
      else
        wait_mask[s] <= wait_mask[s] & ~ntc_slot_popped;
  end

  assign req_head_hold = req_head_from_pin ? pin_hold : |wait_mask[req_read_pointer];


endmodule
