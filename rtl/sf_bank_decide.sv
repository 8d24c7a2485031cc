// Decision stage of the bank: way select, outcome and the updated entry.
// A first pass that sees any syndrome decides nothing. It writes back the
// corrected word of every erring way and goes round once more, and the second
// pass decides from the corrected words whatever the syndromes say. A request
// takes the hit way, else the first invalid way, else the pLRU victim with a
// store credit. A notice only ever decrements a count of a hit way.
module sf_bank_decide
  import sf_pkg::*;
(
  // stage contents
  input  logic                 read,
  input  logic                 clear,
  input  logic                 second,
  input  logic                 is_notice,
  input  logic                 is_replay,
  input  logic [5:0]           cluster,
  input  logic [2:0]           line,
  input  logic [TAG_BITS-1:0]  tag,

  // ways
  input  logic [WAYS-1:0]      way_hit,
  input  logic [WAYS-1:0]      way_valid,
  input  logic [WAYS-1:0]      way_error,
  input  logic [WAYS-1:0]      way_uncorrectable,
  input  logic [WAYS-1:0]      way_present,
  input  logic [WAYS-1:0][3:0] way_count,
  output logic [WAYS-1:0]      select,
  input  logic [CLUSTERS-1:0]  presence,
  input  logic [LINES-1:0][3:0] counts,

  // set state
  input  logic                 pending,
  input  logic [WAYS-1:0]      plru_victim,
  output logic                 plru_touch,
  output logic                 pending_mark,

  // store credits
  output logic                 credit_replay,
  output logic                 credit_need,
  input  logic                 credit_granted,
  input  logic                 credit_wait,

  // retry and write-back
  output logic                 retry,
  output logic                 write_update,
  output logic [WAYS-1:0]      write_own,
  output logic [DATA_BITS-1:0] update_data,

  // completion, response and victim
  output logic                 complete,
  output logic [1:0]           complete_kind,
  output logic                 respond,
  output logic [CLUSTERS-1:0]  response_vector,
  output logic                 victim,
  output logic [LINES-1:0]     victim_lines,

  // error events
  output logic                 corrected_event,
  output logic                 hard_event,
  output logic                 uncorrectable_event,
  output logic                 stale_event,
  output logic                 zero_event
);

  logic                      decide;
  logic                      request;
  logic                      notice;
  logic [WAYS-1:0]           hit_first;
  logic [WAYS-1:0]           invalid_first;
  logic                      any_hit;
  logic                      any_invalid;
  logic [CLUSTERS-1:0]       cluster_bit;
  logic [3:0]                count;
  logic [3:0]                next_count;
  logic [LINES-1:0][3:0]     next_counts;
  logic                      present;
  logic                      others_zero;
  logic                      allocate;
  logic                      decrement;
  logic                      miss_pending;

  assign decide = read && !retry;
  assign request = decide && !is_notice;
  assign notice = decide && is_notice;

  // one more pass when any way erred on the first
  assign retry = read && !second && (|way_error);
  assign write_own = retry ? way_error : '0;

  // first hit and first invalid way
  always_comb begin
    hit_first = '0;
    invalid_first = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w])
        hit_first = WAYS'(1) << w;
      if (!way_valid[w])
        invalid_first = WAYS'(1) << w;
    end
  end

  assign any_hit = |way_hit;
  assign any_invalid = !(&way_valid);
  assign select = any_hit ? hit_first : (any_invalid ? invalid_first : plru_victim);

  // fields of the selected way
  assign cluster_bit = CLUSTERS'(1) << cluster;

  // The ways hand over their own presence bit and count of the transfer, so
  // these need only a narrow select.
  always_comb begin
    present = 1'b0;
    count = 4'd0;
    for (int w = 0; w < WAYS; w++)
      if (select[w]) begin
        present = present | way_present[w];
        count = count | way_count[w];
      end
  end

  always_comb begin
    others_zero = 1'b1;
    for (int l = 0; l < LINES; l++)
      if (l != int'(line) && counts[l] != 4'd0)
        others_zero = 1'b0;
  end

  // outcome
  assign miss_pending = !any_hit && pending;
  assign credit_replay = request && is_replay;
  assign credit_need = request && !any_hit && !pending && !any_invalid;
  assign allocate = request && !any_hit && !pending && (any_invalid || credit_granted);
  assign decrement = notice && any_hit && present && count != 4'd0 && count != 4'd15;

  assign complete = clear || decide;
  always_comb
    if (clear)
      complete_kind = CPL_WAKE;
    else if (miss_pending)
      complete_kind = CPL_WAIT_PEND;
    else if (credit_wait)
      complete_kind = CPL_WAIT_CREDIT;
    else
      complete_kind = CPL_DONE;

  assign respond = request && (any_hit || allocate);
  assign response_vector = any_hit ? presence & ~cluster_bit : '0;

  assign victim = credit_need && credit_granted;
  for (genvar l = 0; l < LINES; l++) begin : g_victim_line
    assign victim_lines[l] = (counts[l] != 4'd0);
  end

  assign plru_touch = request && (any_hit || allocate);
  assign pending_mark = victim;

  // updated entry: the hit way's word, or a fresh one on allocation
  // A count at 15 is left alone by both channels.
  always_comb begin
    if (notice)
      next_count = count - 4'd1;
    else if (!any_hit)
      next_count = 4'd1;
    else if (count == 4'd15)
      next_count = count;
    else
      next_count = count + 4'd1;

    next_counts = any_hit ? counts : '0;
    next_counts[line] = next_count;
  end

  assign write_update = (request && (any_hit || allocate)) || decrement;

  assign update_data[TAG_LSB +: TAG_BITS] = tag;
  assign update_data[VALID_BIT] = !(notice && others_zero && count == 4'd1);
  assign update_data[PRES_LSB +: CLUSTERS] = (any_hit ? presence : '0) | (notice ? '0 : cluster_bit);
  assign update_data[COUNT_LSB +: 4 * LINES] = next_counts;

  // error events
  assign corrected_event = retry && (|(way_error & ~way_uncorrectable));
  assign uncorrectable_event = retry && (|way_uncorrectable);
  assign hard_event = decide && second && (|way_error);
  assign stale_event = notice && (any_hit ? !present : !pending);
  assign zero_event = notice && any_hit && present && count == 4'd0;

endmodule
