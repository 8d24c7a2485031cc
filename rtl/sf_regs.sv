// Core-domain registers and the core half of the ring handshake.
// The ring node holds an access on a level request with its address and data
// steady, and we answer on a level acknowledge with the read data held until
// the request falls (four-phase). Either reset clears this half.
module sf_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        handshake_rst_n,
  input  logic        scan_en,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [2:0]  access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_ack,
  output logic [31:0] access_read_data,

  input  logic [3:0]  err_corrected,
  input  logic [3:0]  err_hard,
  input  logic [3:0]  err_uncorrectable,
  input  logic [3:0]  err_stale,
  input  logic [3:0]  err_zero,
  input  logic        init_done,
  input  logic        store_busy,
  input  logic        bank_flag,
  output logic        ecc_enable
);

  import sf_pkg::*;

  // handshake
  logic request_seen;
  logic access_go;

  sf_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (access_request),
    .q     (request_seen)
  );

  assign access_go = request_seen & ~access_ack;

  always_ff @(posedge clk)
    if (!handshake_rst_n)
      access_ack <= 1'b0;
    else if (access_go)
      access_ack <= 1'b1;
    else if (!request_seen)
      access_ack <= 1'b0;

  // bank events, captured beside the ring block
  logic [3:0] corrected_event;
  logic [3:0] hard_event;
  logic [3:0] uncorrectable_event;
  logic [3:0] stale_event;
  logic [3:0] zero_event;

  always_ff @(posedge clk)
    if (!rst_n) begin
      corrected_event <= 4'h0;
      hard_event <= 4'h0;
      uncorrectable_event <= 4'h0;
      stale_event <= 4'h0;
      zero_event <= 4'h0;
    end else begin
      corrected_event <= err_corrected;
      hard_event <= err_hard;
      uncorrectable_event <= err_uncorrectable;
      stale_event <= err_stale;
      zero_event <= err_zero;
    end

  // registers
  logic        write_go;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  write_select;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] count_corrected;
  logic [31:0] count_hard;
  logic [31:0] count_uncorrectable;
  logic [31:0] count_stale;
  logic [31:0] count_zero;
  logic        error_seen;

  assign write_go = access_go & access_write;

  always_comb begin
    write_select = 8'h00;
    write_select[access_address] = write_go;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      ecc_enable <= 1'b1;
      error_seen <= 1'b0;
    end else begin
      if (write_select[1])
        ecc_enable <= access_data[0];
      error_seen <= error_seen | |hard_event | |uncorrectable_event;
    end

  sf_regs_counter u_corrected (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (corrected_event),
    .clear       (write_select[3]),
    .value       (count_corrected)
  );

  sf_regs_counter u_hard (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (hard_event),
    .clear       (write_select[4]),
    .value       (count_hard)
  );

  sf_regs_counter u_uncorrectable (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (uncorrectable_event),
    .clear       (write_select[5]),
    .value       (count_uncorrectable)
  );

  sf_regs_counter u_stale (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (stale_event),
    .clear       (write_select[6]),
    .value       (count_stale)
  );

  sf_regs_counter u_zero (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (zero_event),
    .clear       (write_select[7]),
    .value       (count_zero)
  );

  // read data, held while the acknowledge is up
  logic [31:0] read_value;
  logic        read_clk;

  always_comb
    case (access_address)
      3'd0: read_value = ID_VALUE;
      3'd1: read_value = {31'd0, ecc_enable};
      3'd2: read_value = {28'd0, error_seen, bank_flag, store_busy, init_done};
      3'd3: read_value = count_corrected;
      3'd4: read_value = count_hard;
      3'd5: read_value = count_uncorrectable;
      3'd6: read_value = count_stale;
      default: read_value = count_zero;
    endcase

  sf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_go),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk)
    access_read_data <= access_write ? 32'd0 : read_value;

endmodule
