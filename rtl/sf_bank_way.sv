// One way of the tag array with the logic that stands in its pin channel.
// The read word is captured with its syndrome, and the next cycle corrects it,
// compares the corrected tag and passes the word on only when the strip
// selects this way. The capture register holds until the next read, so a
// correction write-back in the cycle after the decision takes its word from
// there.
module sf_bank_way
  import sf_pkg::*;
  import sf_bank_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  // SRAM access
  input  logic                  enable,
  input  logic                  write,
  input  logic [SET_BITS-1:0]   address,
  input  logic                  write_own,
  input  logic [ENTRY_BITS-1:0] write_word,

  // read capture
  input  logic                  capture,

  // decision stage
  input  logic                  correct,
  input  logic [TAG_BITS-1:0]   tag,
  input  logic [5:0]            cluster,
  input  logic [2:0]            line,
  input  logic                  select,
  output logic                  hit,
  output logic                  valid,
  output logic                  present,
  output logic [3:0]            count,
  output logic                  error,
  output logic                  uncorrectable,
  output logic [DATA_BITS-1:0]  selected
);

  logic [ENTRY_BITS-1:0] read_word;
  logic [ENTRY_BITS-1:0] sram_write_word;
  logic                  capture_clk;
  logic [ENTRY_BITS-1:0] word;
  logic [7:0]            syndrome;
  logic [DATA_BITS-1:0]  flip;
  logic                  data_error;
  logic [DATA_BITS-1:0]  fixed_data;
  logic [7:0]            fixed_check;
  logic [ENTRY_BITS-1:0] corrected_word;

  // macro
  sf_sram_tag u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (sram_write_word),
    .read_data  (read_word)
  );

  // read capture with syndrome
  sf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= read_word;
    syndrome <= read_word[CHECK_LSB +: 8] ^ check_byte(read_word[DATA_BITS-1:0]);
  end

  // syndrome class
  assign error = correct && (syndrome != 8'h00);
  assign uncorrectable = error && !(^syndrome);

  // correction
  // A syndrome of weight one flags the check byte alone, and every odd weight
  // above one is a data column, so odd weight means one flipped bit.
  assign flip = correct ? ecc_flip(syndrome) : '0;
  assign data_error = |flip;
  assign fixed_data = word[DATA_BITS-1:0] ^ flip;
  assign fixed_check = (error && !data_error) ? word[CHECK_LSB +: 8] ^ syndrome : word[CHECK_LSB +: 8];
  assign corrected_word = uncorrectable ? '0 : {fixed_check, fixed_data};

  // corrected compare
  assign valid = corrected_word[VALID_BIT];
  assign hit = valid && (corrected_word[TAG_LSB +: TAG_BITS] == tag);

  // the requester's presence bit and the line's count
  assign present = corrected_word[PRES_LSB + int'(cluster)];
  assign count = corrected_word[COUNT_LSB + 4 * int'(line) +: 4];

  // selected word to the strip
  assign selected = select ? corrected_word[DATA_BITS-1:0] : '0;

  // write data: the shared updated word, or this way's own corrected word
  assign sram_write_word = write_own ? corrected_word : write_word;

endmodule
