// Types and helpers shared by the bank partition's modules
package sf_bank_pkg;

  import sf_pkg::*;

  // one transfer as it moves through the bank
  typedef struct packed {
    logic                notice;
    logic                replay;
    logic [ID_BITS-1:0]  id;
    logic [HDR_BITS-1:0] hdr;
    logic [2:0]          line;
    logic [SET_BITS-1:0] set;
    logic [TAG_BITS-1:0] tag;
  } transfer_t;

  // pLRU tree over the next power of two, leaves at or above WAYS unused
  localparam int PLRU_LEVELS = $clog2(WAYS);
  localparam int PLRU_LEAVES = 1 << PLRU_LEVELS;
  localparam int PLRU_BITS = WAYS - 1;

  // Heap numbering: the root is node 1 and node n has children 2n and 2n+1.
  // Only nodes with a used leaf on both sides hold a bit. Returns -1 for the rest.
  function automatic int plru_slot(input int node);
    int depth;
    int first_right;
    int slot;
    plru_slot = -1;
    slot = 0;
    for (int n = 1; n < PLRU_LEAVES; n++) begin
      depth = $clog2(n + 1) - 1;
      first_right = ((2 * n + 1) << (PLRU_LEVELS - depth - 1)) - PLRU_LEAVES;
      if (first_right < WAYS) begin
        if (n == node)
          plru_slot = slot;
        slot++;
      end
    end
  endfunction

  // ancestor of leaf way at a given depth, and which side of it the leaf lies on
  function automatic int plru_node(input int way, input int depth);
    plru_node = (PLRU_LEAVES + way) >> (PLRU_LEVELS - depth);
  endfunction

  function automatic logic plru_side(input int way, input int depth);
    plru_side = 1'(((PLRU_LEAVES + way) >> (PLRU_LEVELS - depth - 1)) & 1);
  endfunction

  // data bits that feed each check bit
  function automatic logic [7:0][DATA_BITS-1:0] check_masks();
    logic [7:0] column;
    check_masks = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      column = hsiao_column(i);
      for (int j = 0; j < 8; j++)
        check_masks[j][i] = column[j];
    end
  endfunction

  localparam logic [7:0][DATA_BITS-1:0] CHECK_MASKS = check_masks();

  // the same check byte as ecc_check, from the constant masks
  function automatic logic [7:0] check_byte(input logic [DATA_BITS-1:0] data);
    for (int j = 0; j < 8; j++)
      check_byte[j] = ^(data & CHECK_MASKS[j]);
  endfunction

  // syndrome decode: one flip bit per data position
  function automatic logic [DATA_BITS-1:0] ecc_flip(input logic [7:0] syndrome);
    logic [7:0] column;
    for (int i = 0; i < DATA_BITS; i++) begin
      for (int j = 0; j < 8; j++)
        column[j] = CHECK_MASKS[j][i];
      ecc_flip[i] = (syndrome == column);
    end
  endfunction

endpackage
