// One west channel: pin register, eight-entry buffer and credit return.
// The pin register is the channel head whenever the buffer is empty, so an
// idle flit is searched in the cycle after it was captured. Credits are
// counted as entries the sender may still fill, and while the link is down
// that count falls back to the entries in use.
module sf_ingress_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_up,

  input  logic        west_valid,
  input  logic [15:0] west_hdr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] west_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        west_credit,

  output logic        head_valid,
  output logic        head_from_pin,
  output logic [15:0] head_hdr,
  output logic [32:0] head_region,
  output logic [2:0]  head_line,
  input  logic        pop,

  output logic        pin_valid,
  output logic [32:0] pin_region,
  output logic [7:0]  slot_valid,
  output logic [32:0] slot_region [8],
  output logic [7:0]  slot_pop,
  output logic [7:0]  slot_write,
  output logic [2:0]  read_pointer
);

  localparam int FLIT_BITS = 16 + 33 + 3;

  // pin register
  logic [FLIT_BITS-1:0] pin_flit;
  logic                 pin_clk;

  sf_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (west_valid),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk)
    pin_flit <= {west_hdr, west_flit[47:15], west_flit[8:6]};

  always_ff @(posedge clk)
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= west_valid & link_up;

  assign pin_region = pin_flit[35:3];

  // buffer
  logic [FLIT_BITS-1:0] slot_flit [8];
  logic [2:0]           write_pointer;
  logic                 buffer_empty;
  logic                 pin_to_buffer;

  assign buffer_empty = ~|slot_valid;
  assign pin_to_buffer = pin_valid & ~(buffer_empty & pop);

  always_comb begin
    slot_write = 8'h00;
    slot_pop = 8'h00;
    slot_write[write_pointer] = pin_to_buffer;
    slot_pop[read_pointer] = pop & ~buffer_empty;
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic slot_clk;

    sf_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [FLIT_BITS-1:0] flit;

    always_ff @(posedge slot_clk)
      flit <= pin_flit;

    assign slot_flit[s] = flit;

    assign slot_region[s] = slot_flit[s][35:3];
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_valid <= 8'h00;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      slot_valid <= (slot_valid & ~slot_pop) | slot_write;
      read_pointer <= read_pointer + {2'b00, |slot_pop};
      write_pointer <= write_pointer + {2'b00, pin_to_buffer};
    end

  // head
  logic [FLIT_BITS-1:0] head_flit;

  assign head_from_pin = buffer_empty;
  assign head_valid = buffer_empty ? pin_valid : 1'b1;
  assign head_flit = buffer_empty ? pin_flit : slot_flit[read_pointer];
  assign head_hdr = head_flit[51:36];
  assign head_region = head_flit[35:3];
  assign head_line = head_flit[2:0];

  // credit return
  logic [3:0] occupied;
  logic [3:0] accounted;
  logic       taken;
  logic       give_credit;

  always_comb begin
    occupied = {3'b000, pin_valid};
    for (int s = 0; s < 8; s++)
      occupied = occupied + {3'b000, slot_valid[s]};
  end

  // The sender never holds more than eight, so a taken flit always frees a
  // credit and the late pop only selects.
  assign taken = pop & head_valid;
  assign give_credit = link_up & (taken | (accounted != 4'd8));

  always_ff @(posedge clk)
    if (!rst_n) begin
      accounted <= 4'd0;
      west_credit <= 1'b0;
    end else begin
      if (link_up)
        accounted <= taken ? accounted : accounted + {3'b000, accounted != 4'd8};
      else
        accounted <= taken ? occupied - 4'd1 : occupied;
      west_credit <= give_credit;
    end

endmodule
