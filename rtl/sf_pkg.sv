package sf_pkg;

  // sizing
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int CLUSTERS = 64;
  localparam int LINES = 8;
  localparam int BANKS = 4;

  // address fields
  localparam int TAG_BITS = 23;
  localparam int SET_BITS = 8;
  localparam int REGION_BITS = TAG_BITS + SET_BITS + 2;
  localparam int HDR_BITS = 16;
  localparam int ID_BITS = 4;

  // tag entry layout
  localparam int ENTRY_BITS = 128;
  localparam int DATA_BITS = 120;
  localparam int TAG_LSB = 0;
  localparam int VALID_BIT = 23;
  localparam int PRES_LSB = 24;
  localparam int COUNT_LSB = 88;
  localparam int CHECK_LSB = 120;

  // completion stream kinds
  localparam logic [1:0] CPL_DONE = 2'd0;
  localparam logic [1:0] CPL_WAIT_PEND = 2'd1;
  localparam logic [1:0] CPL_WAIT_CREDIT = 2'd2;
  localparam logic [1:0] CPL_WAKE = 2'd3;

  // victim store
  localparam int STORE_DEPTH = 128;
  localparam int STORE_CREDITS = STORE_DEPTH / BANKS;

  localparam logic [31:0] ID_VALUE = 32'h5F01_0000 + WAYS;

  // Hsiao (128,120) column of data bit i: the i-th value with 3, 5 or 7 bits set
  function automatic logic [7:0] hsiao_column(input int index);
    int found;
    found = 0;
    hsiao_column = 8'h00;
    for (int value = 0; value < 256; value++) begin
      if (($countones(value) == 3 || $countones(value) == 5 || $countones(value) == 7)) begin
        if (found == index)
          hsiao_column = value[7:0];
        found++;
      end
    end
  endfunction

  function automatic logic [7:0] ecc_check(input logic [DATA_BITS-1:0] data);
    ecc_check = 8'h00;
    for (int i = 0; i < DATA_BITS; i++)
      if (data[i])
        ecc_check ^= hsiao_column(i);
  endfunction

endpackage
