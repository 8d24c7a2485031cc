// One bank partition: WAYS tag SRAMs with their channel logic, and the strip
// that buffers transfers, arbitrates the SRAM port, decides each transfer and
// registers every port. A read goes from arbitration to the SRAM, to capture
// and syndrome in the way, to the decision, and the updated way is written
// back in the following cycle. A read is never issued in the cycle after
// another, so a way's capture register still holds the decided word while it
// is written back, and a read waits while a transfer to its set is in the
// decision stage, so it always sees that transfer's write.
module sf_bank
  import sf_pkg::*;
  import sf_bank_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,

  // dispatch
  input  logic                req_valid,
  input  logic                req_notice,
  input  logic                req_replay,
  input  logic [ID_BITS-1:0]  req_id,
  input  logic [HDR_BITS-1:0] req_hdr,
  input  logic [2:0]          req_line,
  input  logic [SET_BITS-1:0] req_set,
  input  logic [TAG_BITS-1:0] req_tag,
  output logic                req_credit,

  // completion stream
  output logic                cpl_valid,
  output logic [1:0]          cpl_kind,
  output logic [ID_BITS-1:0]  cpl_id,
  output logic [SET_BITS-1:0] cpl_set,

  // response
  output logic                rsp_valid,
  output logic [HDR_BITS-1:0] rsp_hdr,
  output logic [CLUSTERS-1:0] rsp_vector,

  // victim
  output logic                vic_valid,
  output logic [SET_BITS-1:0] vic_set,
  output logic [TAG_BITS-1:0] vic_tag,
  output logic [CLUSTERS-1:0] vic_presence,
  output logic [LINES-1:0]    vic_lines,

  // pending clear
  input  logic                pend_valid,
  input  logic [SET_BITS-1:0] pend_set,

  // ECC
  output logic                err_corrected,
  output logic                err_hard,
  output logic                err_uncorrectable,
  output logic                err_stale,
  output logic                err_zero,
  input  logic                ecc_enable,
  output logic                init_done,

  // spares and scan
  input  logic [1:0]          spare_in,
  output logic [1:0]          spare_out,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  logic                 rst_n;

  logic                 in_valid;
  transfer_t            in_transfer;
  logic                 in_clk;
  logic                 clear_valid;
  logic [SET_BITS-1:0]  clear_set;
  logic                 clear_clk;
  logic                 ecc_on;

  logic                 buffer_push;
  logic                 buffer_pop;
  logic                 buffer_empty;
  transfer_t            buffer_head;
  logic                 retry_push;
  logic                 retry_pop;
  logic                 retry_empty;
  transfer_t            retry_head;
  transfer_t            retry_data;

  logic                 sweep_active;
  logic [SET_BITS-1:0]  sweep_set;
  logic                 sweep_write;
  logic                 sweep_clk;

  logic                 candidate_valid;
  logic                 candidate_retry;
  transfer_t            candidate;
  logic                 issue;
  logic                 stage4_load;
  logic                 stage4_clk;
  logic                 stage4_read;
  logic                 stage4_clear;
  logic                 stage4_second;
  transfer_t            stage4;
  logic                 stage5_load;
  logic                 stage5_clk;
  logic                 stage5_read;
  logic                 stage5_clear;
  logic                 stage5_second;
  transfer_t            stage5;

  logic [WAYS-1:0]      way_enable;
  logic                 sram_write;
  logic [SET_BITS-1:0]  sram_address;
  logic [ENTRY_BITS-1:0] write_word;
  logic [WAYS-1:0]      way_hit;
  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      way_error;
  logic [WAYS-1:0]      way_uncorrectable;
  logic [WAYS-1:0]      way_present;
  logic [WAYS-1:0][3:0] way_count;
  logic [WAYS-1:0]      select;
  logic [DATA_BITS-1:0] way_selected [WAYS];
  (* keep *) logic [DATA_BITS-1:0] channel_selected [WAYS / 2];
  logic [DATA_BITS-1:0] selected;

  logic                 pending;
  logic [WAYS-1:0]      plru_victim;
  logic                 plru_touch;
  logic                 pending_mark;
  logic                 credit_replay;
  logic                 credit_need;
  logic                 credit_granted;
  logic                 credit_wait;

  logic                 retry;
  logic                 write_update;
  logic [WAYS-1:0]      write_own;
  logic [DATA_BITS-1:0] update_data;
  logic                 complete;
  logic [1:0]           complete_kind;
  logic                 respond;
  logic [CLUSTERS-1:0]  response_vector;
  logic                 victim;
  logic [LINES-1:0]     victim_lines;
  logic                 corrected_event;
  logic                 hard_event;
  logic                 uncorrectable_event;
  logic                 stale_event;
  logic                 zero_event;

  logic                 writeback_valid;
  logic [SET_BITS-1:0]  writeback_set;
  logic [WAYS-1:0]      writeback_update;
  logic [WAYS-1:0]      writeback_own;
  logic [DATA_BITS-1:0] writeback_data;
  logic                 writeback_clk;
  logic                 writeback_set_clk;

  logic                 stage5_busy;
  logic                 cpl_clk;
  logic                 rsp_clk;
  logic                 vic_clk;

  // reset register at the pin
  always_ff @(posedge clk_core)
    rst_n <= rst_core_n;

  // input registers
  always_ff @(posedge clk_core)
    if (!rst_n) begin
      in_valid <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
      clear_valid <= pend_valid;
    end

  sf_clock_gate u_in_gate (
    .clk       (clk_core),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_transfer.notice <= req_notice;
    in_transfer.replay <= req_replay;
    in_transfer.id <= req_id;
    in_transfer.hdr <= req_hdr;
    in_transfer.line <= req_line;
    in_transfer.set <= req_set;
    in_transfer.tag <= req_tag;
  end

  sf_clock_gate u_clear_gate (
    .clk       (clk_core),
    .enable    (pend_valid),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk)
    clear_set <= pend_set;

  always_ff @(posedge clk_core)
    ecc_on <= ecc_enable;

  // input buffer and retry queue
  sf_bank_fifo #(
    .DEPTH (4)
  ) u_buffer (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (buffer_push),
    .push_data (in_transfer),
    .pop       (buffer_pop),
    .empty     (buffer_empty),
    .head      (buffer_head)
  );

  assign retry_data = stage5;

  sf_bank_fifo #(
    .DEPTH (2)
  ) u_retry (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (retry_push),
    .push_data (retry_data),
    .pop       (retry_pop),
    .empty     (retry_empty),
    .head      (retry_head)
  );

  // clear sweep after reset
  assign sweep_write = sweep_active && !writeback_valid;

  always_ff @(posedge clk_core)
    if (!rst_n) begin
      sweep_active <= 1'b1;
      init_done <= 1'b0;
    end else if (sweep_write && sweep_set == SET_BITS'(SETS - 1)) begin
      sweep_active <= 1'b0;
      init_done <= 1'b1;
    end

  sf_clock_gate u_sweep_gate (
    .clk       (clk_core),
    .enable    (!rst_n || sweep_write),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk)
    if (!rst_n)
      sweep_set <= '0;
    else
      sweep_set <= sweep_set + 1'b1;

  // SRAM arbitration
  // A pending clear needs no SRAM, so it takes the pipeline slot in any cycle
  // and a read waits for the next. A retry goes ahead of the buffer, which
  // keeps a set's transfers in order because nothing to the retry's set was
  // read since its first pass.
  always_comb begin
    candidate_retry = !retry_empty;
    if (!retry_empty) begin
      candidate_valid = 1'b1;
      candidate = retry_head;
    end else if (!buffer_empty) begin
      candidate_valid = 1'b1;
      candidate = buffer_head;
    end else begin
      candidate_valid = in_valid;
      candidate = in_transfer;
    end
  end

  assign issue = candidate_valid && !clear_valid && !writeback_valid && !sweep_active && !stage4_read && !(stage5_read && stage5.set == candidate.set);

  assign retry_pop = issue && candidate_retry;
  assign buffer_pop = issue && !candidate_retry && !buffer_empty;
  assign buffer_push = in_valid && !(issue && !candidate_retry && buffer_empty);

  always_ff @(posedge clk_core)
    if (!rst_n)
      req_credit <= 1'b0;
    else
      req_credit <= issue && !candidate_retry;

  assign sram_write = writeback_valid || sweep_write;
  assign sram_address = writeback_valid ? writeback_set : (sweep_active ? sweep_set : candidate.set);

  for (genvar w = 0; w < WAYS; w++) begin : g_enable
    assign way_enable[w] = issue || sweep_write || (writeback_valid && (writeback_update[w] || writeback_own[w]));
  end

  // stage 4
  assign stage4_load = issue || clear_valid;

  always_ff @(posedge clk_core)
    if (!rst_n) begin
      stage4_read <= 1'b0;
      stage4_clear <= 1'b0;
    end else begin
      stage4_read <= issue;
      stage4_clear <= clear_valid;
    end

  sf_clock_gate u_stage4_gate (
    .clk       (clk_core),
    .enable    (stage4_load),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_second <= candidate_retry && !clear_valid;
    stage4 <= candidate;
    if (clear_valid)
      stage4.set <= clear_set;
  end

  // stage 5
  assign stage5_load = stage4_read || stage4_clear;

  always_ff @(posedge clk_core)
    if (!rst_n) begin
      stage5_read <= 1'b0;
      stage5_clear <= 1'b0;
    end else begin
      stage5_read <= stage4_read;
      stage5_clear <= stage4_clear;
    end

  sf_clock_gate u_stage5_gate (
    .clk       (clk_core),
    .enable    (stage5_load),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_second <= stage4_second;
    stage5 <= stage4;
  end

  // ways
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    sf_bank_way u_way (
      .clk           (clk_core),
      .scan_en       (scan_en),
      .enable        (way_enable[w]),
      .write         (sram_write),
      .address       (sram_address),
      .write_own     (writeback_own[w]),
      .write_word    (write_word),
      .capture       (stage4_read),
      .correct       (ecc_on),
      .tag           (stage5.tag),
      .cluster       (stage5.hdr[5:0]),
      .line          (stage5.line),
      .select        (select[w]),
      .hit           (way_hit[w]),
      .valid         (way_valid[w]),
      .present       (way_present[w]),
      .count         (way_count[w]),
      .error         (way_error[w]),
      .uncorrectable (way_uncorrectable[w]),
      .selected      (way_selected[w])
    );
  end

  // The two ways of a pin channel are joined there, so one word a channel
  // crosses into the strip. The kept net stops synthesis from pairing ways of
  // different channels.
  for (genvar p = 0; p < WAYS / 2; p++) begin : g_channel
    assign channel_selected[p] = way_selected[2 * p] | way_selected[2 * p + 1];
  end

  always_comb begin
    selected = '0;
    for (int p = 0; p < WAYS / 2; p++)
      selected |= channel_selected[p];
  end

  // set state
  sf_bank_plru u_plru (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .look      (stage4_read),
    .look_set  (stage4.set),
    .victim    (plru_victim),
    .set       (stage5.set),
    .touch     (plru_touch),
    .touch_way (select)
  );

  sf_bank_pending u_pending (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .look     (stage4_read),
    .look_set (stage4.set),
    .pending  (pending),
    .set      (stage5.set),
    .mark     (pending_mark),
    .clear    (stage5_clear)
  );

  sf_bank_credit u_credit (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .give_back   (stage5_clear),
    .replay      (credit_replay),
    .need        (credit_need),
    .granted     (credit_granted),
    .wait_credit (credit_wait)
  );

  // decision
  sf_bank_decide u_decide (
    .read                (stage5_read),
    .clear               (stage5_clear),
    .second              (stage5_second),
    .is_notice           (stage5.notice),
    .is_replay           (stage5.replay),
    .cluster             (stage5.hdr[5:0]),
    .line                (stage5.line),
    .tag                 (stage5.tag),
    .way_hit             (way_hit),
    .way_valid           (way_valid),
    .way_error           (way_error),
    .way_uncorrectable   (way_uncorrectable),
    .way_present         (way_present),
    .way_count           (way_count),
    .select              (select),
    .presence            (selected[PRES_LSB +: CLUSTERS]),
    .counts              (selected[COUNT_LSB +: 4 * LINES]),
    .pending             (pending),
    .plru_victim         (plru_victim),
    .plru_touch          (plru_touch),
    .pending_mark        (pending_mark),
    .credit_replay       (credit_replay),
    .credit_need         (credit_need),
    .credit_granted      (credit_granted),
    .credit_wait         (credit_wait),
    .retry               (retry),
    .write_update        (write_update),
    .write_own           (write_own),
    .update_data         (update_data),
    .complete            (complete),
    .complete_kind       (complete_kind),
    .respond             (respond),
    .response_vector     (response_vector),
    .victim              (victim),
    .victim_lines        (victim_lines),
    .corrected_event     (corrected_event),
    .hard_event          (hard_event),
    .uncorrectable_event (uncorrectable_event),
    .stale_event         (stale_event),
    .zero_event          (zero_event)
  );

  assign retry_push = retry;

  // write-back
  always_ff @(posedge clk_core)
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_update <= '0;
      writeback_own <= '0;
    end else begin
      writeback_valid <= write_update || retry;
      writeback_update <= write_update ? select : '0;
      writeback_own <= write_own;
    end

  sf_clock_gate u_writeback_set_gate (
    .clk       (clk_core),
    .enable    (stage5_read),
    .scan_en   (scan_en),
    .gated_clk (writeback_set_clk)
  );

  always_ff @(posedge writeback_set_clk)
    writeback_set <= stage5.set;

  sf_clock_gate u_writeback_gate (
    .clk       (clk_core),
    .enable    (stage5_read),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk)
    writeback_data <= update_data;

  // The check byte is encoded here, a cycle after the decision, to keep the
  // encoder out of the decision stage. The sweep writes all-zero words.
  assign write_word = sweep_active ? '0 : {check_byte(writeback_data), writeback_data};

  // completion stream
  // The output gates open for every item in the decision stage, a superset of
  // the items that are sent, to keep the late decision off their enables.
  assign stage5_busy = stage5_read || stage5_clear;

  always_ff @(posedge clk_core)
    if (!rst_n)
      cpl_valid <= 1'b0;
    else
      cpl_valid <= complete;

  sf_clock_gate u_cpl_gate (
    .clk       (clk_core),
    .enable    (stage5_busy),
    .scan_en   (scan_en),
    .gated_clk (cpl_clk)
  );

  always_ff @(posedge cpl_clk) begin
    cpl_kind <= complete_kind;
    cpl_id <= stage5.id;
    cpl_set <= stage5.set;
  end

  // response
  always_ff @(posedge clk_core)
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= respond;

  sf_clock_gate u_rsp_gate (
    .clk       (clk_core),
    .enable    (stage5_read),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_hdr <= stage5.hdr;
    rsp_vector <= response_vector;
  end

  // victim
  always_ff @(posedge clk_core)
    if (!rst_n)
      vic_valid <= 1'b0;
    else
      vic_valid <= victim;

  sf_clock_gate u_vic_gate (
    .clk       (clk_core),
    .enable    (stage5_read),
    .scan_en   (scan_en),
    .gated_clk (vic_clk)
  );

  always_ff @(posedge vic_clk) begin
    vic_set <= stage5.set;
    vic_tag <= selected[TAG_LSB +: TAG_BITS];
    vic_presence <= selected[PRES_LSB +: CLUSTERS];
    vic_lines <= victim_lines;
  end

  // error events
  always_ff @(posedge clk_core)
    if (!rst_n) begin
      err_corrected <= 1'b0;
      err_hard <= 1'b0;
      err_uncorrectable <= 1'b0;
      err_stale <= 1'b0;
      err_zero <= 1'b0;
    end else begin
      err_corrected <= corrected_event;
      err_hard <= hard_event;
      err_uncorrectable <= uncorrectable_event;
      err_stale <= stale_event;
      err_zero <= zero_event;
    end

  // respin hook
  // A count reaches 15 only by a request hit, which writes its entry back, so
  // a saturated count shows in the written word of a write-back cycle that
  // carries a completion. The net is kept and unread, so that the respin's
  // sticky flag needs only a spare flop and a gate or two.
  logic [LINES-1:0] line_saturated;
  (* keep *) logic count_saturating;

  for (genvar l = 0; l < LINES; l++) begin : g_saturated
    assign line_saturated[l] = &writeback_data[COUNT_LSB + 4 * l +: 4];
  end

  assign count_saturating = writeback_valid && cpl_valid && |line_saturated;

  // Scan chains are stitched after synthesis and the spares are unused in
  // this revision.
  assign scan_out = '0;
  assign spare_out = '0;

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk_core),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1) !(stage5_read && stage5_clear));
  assert property (@(posedge clk_core) disable iff (!checks_on || rst_n !== 1'b1) !(issue && sram_write));

endmodule
