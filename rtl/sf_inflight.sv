// In-flight region table of sixteen entries, each holding one transfer until
// its bank completes it. Both channel heads are searched against every entry,
// and the head that is taken writes its entry in the same cycle, so the next
// search sees it. Requests wait behind any live entry of their region, notices
// only behind one that waits on a pending set, and the banks' completion
// stream releases waiters for replay, notices first and oldest first.
module sf_inflight
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_head_valid,
  input  logic        req_head_hold,
  input  logic [15:0] req_head_hdr,
  input  logic [REGION_BITS-1:0] req_head_region,
  input  logic [2:0]  req_head_line,
  output logic        req_pop,

  input  logic        ntc_head_valid,
  input  logic [15:0] ntc_head_hdr,
  input  logic [REGION_BITS-1:0] ntc_head_region,
  input  logic [2:0]  ntc_head_line,
  output logic        ntc_pop,

  input  logic [3:0]  cpl_valid,
  input  logic [1:0]  cpl_kind [4],
  input  logic [3:0]  cpl_id [4],
  input  logic [7:0]  cpl_set [4],

  input  logic [3:0]  bank_ready,
  input  logic        slot_ready,
  output logic        issue_valid,
  output logic        issue_notice,
  output logic        issue_replay,
  output logic [3:0]  issue_id,
  output logic [15:0] issue_hdr,
  output logic [REGION_BITS-1:0] issue_region,
  output logic [2:0]  issue_line,
  output logic [2:0]  slot_release
);

  localparam int ENTRIES = 16;
  localparam int NOTICE_RESERVE = 4;

  // entry state
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] wait_dep;
  logic [ENTRIES-1:0] wait_pend;
  logic [ENTRIES-1:0] wait_credit;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] replay;
  logic [ENTRIES-1:0] notice;
  logic [ENTRIES-1:0] dep [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [15:0]        entry_hdr [ENTRIES];
  logic [REGION_BITS-1:0]        entry_region [ENTRIES];
  logic [2:0]         entry_line [ENTRIES];
  logic [1:0]         entry_bank [ENTRIES];
  logic [7:0]         entry_set [ENTRIES];

  // completion capture
  logic [3:0] cpl_q_valid;
  logic [1:0] cpl_q_kind [4];
  logic [3:0] cpl_q_id [4];
  logic [7:0] cpl_q_set [4];

  always_ff @(posedge clk)
    if (!rst_n)
      cpl_q_valid <= 4'h0;
    else
      cpl_q_valid <= cpl_valid;

  always_ff @(posedge clk) begin
    cpl_q_kind <= cpl_kind;
    cpl_q_id <= cpl_id;
    cpl_q_set <= cpl_set;
  end

  // completion events
  logic [ENTRIES-1:0] done_event;
  logic [ENTRIES-1:0] pend_event;
  logic [ENTRIES-1:0] credit_event;
  logic [3:0]         wake;

  always_comb begin
    done_event = '0;
    pend_event = '0;
    credit_event = '0;
    for (int b = 0; b < 4; b++) begin
      wake[b] = cpl_q_valid[b] & (cpl_q_kind[b] == CPL_WAKE);
      done_event[cpl_q_id[b]] = done_event[cpl_q_id[b]] | (cpl_q_valid[b] & (cpl_q_kind[b] == CPL_DONE));
      pend_event[cpl_q_id[b]] = pend_event[cpl_q_id[b]] | (cpl_q_valid[b] & (cpl_q_kind[b] == CPL_WAIT_PEND));
      credit_event[cpl_q_id[b]] = credit_event[cpl_q_id[b]] | (cpl_q_valid[b] & (cpl_q_kind[b] == CPL_WAIT_CREDIT));
    end
  end

  // wakes
  logic [ENTRIES-1:0] pend_woken;
  logic [ENTRIES-1:0] credit_woken;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_wake
    assign pend_woken[e] = wait_pend[e] & wake[entry_bank[e]] & (cpl_q_set[entry_bank[e]] == entry_set[e]);
  end

  // An entry is the oldest credit waiter of its bank when no waiter of the
  // same bank is older.
  logic [ENTRIES-1:0] bank_waiter [4];

  always_comb
    for (int b = 0; b < 4; b++)
      for (int e = 0; e < ENTRIES; e++)
        bank_waiter[b][e] = wait_credit[e] & (entry_bank[e] == 2'(b));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_credit_wake
    logic [ENTRIES-1:0] ahead;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_ahead
      assign ahead[j] = bank_waiter[entry_bank[e]][j] & older[j][e];
    end

    assign credit_woken[e] = wait_credit[e] & wake[entry_bank[e]] & ~|ahead;
  end

  // replay choice
  logic [ENTRIES-1:0] dep_clear;
  logic [ENTRIES-1:0] replayable;
  logic [ENTRIES-1:0] bank_ok;
  logic [ENTRIES-1:0] notice_candidate;
  logic [ENTRIES-1:0] request_candidate;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] replay_pick;
  logic               replay_go;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
    logic [ENTRIES-1:0] ahead;

    assign dep_clear[e] = ~|dep[e];
    assign bank_ok[e] = bank_ready[entry_bank[e]] & (notice[e] | slot_ready);

    for (genvar j = 0; j < ENTRIES; j++) begin : g_ahead
      assign ahead[j] = candidate[j] & older[j][e];
    end

    assign replay_pick[e] = candidate[e] & ~|ahead;
  end

  assign replayable = ready | (wait_dep & dep_clear);
  assign notice_candidate = replayable & bank_ok & notice;
  assign request_candidate = replayable & bank_ok & ~notice;
  assign candidate = |notice_candidate ? notice_candidate : request_candidate;
  assign replay_go = |candidate;

  // search
  // Both heads' results are kept as nets, since the respin's notice hold and
  // its dependence source read each of them (see the respin hooks below).
  (* keep *) logic [ENTRIES-1:0] req_match;
  (* keep *) logic [ENTRIES-1:0] ntc_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_search
    assign req_match[e] = live[e] & (entry_region[e] == req_head_region);
    assign ntc_match[e] = live[e] & (entry_region[e] == ntc_head_region);
  end

  // room, keeping four entries for notices
  logic [4:0] free_count;
  logic       req_room;
  logic       ntc_room;

  always_comb begin
    free_count = 5'd0;
    for (int e = 0; e < ENTRIES; e++)
      free_count = free_count + {4'd0, ~live[e]};
  end

  assign req_room = free_count > 5'(NOTICE_RESERVE);
  assign ntc_room = |free_count;

  // head choice
  logic req_wait;
  (* keep *) logic ntc_wait;
  logic req_eligible;
  logic ntc_eligible;
  logic prefer_notice;
  logic req_behind_notice;
  logic req_yield;
  logic take_req;
  logic take_ntc;
  logic take;
  (* keep *) logic take_wait;

  assign req_wait = |req_match;
  assign ntc_wait = |(ntc_match & wait_pend & ~pend_woken);

  // respin hooks
  // These nets and the head choice's waits are kept through synthesis, and
  // ntc_any_match is unread, so that the respin can hold a notice behind any
  // live entry of its region by rewiring them and a few spare gates.
  (* keep *) logic ntc_any_match;
  (* keep *) logic [ENTRIES-1:0] dep_source;
  (* keep *) logic wait_dep_take;
  (* keep *) logic wait_pend_take;

  assign ntc_any_match = |ntc_match;

  // A head that must wait only needs an entry, and one that goes on needs
  // its bank's input credit and, for a request, an egress slot.
  assign req_eligible = req_head_valid & ~req_head_hold & req_room
                      & (req_wait | (bank_ready[req_head_region[1:0]] & slot_ready));
  assign ntc_eligible = ntc_head_valid & ntc_room & (ntc_wait | bank_ready[ntc_head_region[1:0]]);

  // A request that would only wait behind notices already at their banks
  // yields its turn to a notice head that goes on. Taken now, it would cost a
  // second table cycle for its replay, while those notices complete within a
  // few cycles and it is then taken once. A notice head of its own region
  // ends the yield, so later notices can't keep it in the channel.
  assign req_behind_notice = req_wait & ~|(req_match & ~(notice & issued));
  assign req_yield = req_behind_notice & ~ntc_wait & (ntc_head_region != req_head_region);

  assign take_ntc = ~replay_go & ntc_eligible & (~req_eligible | prefer_notice | req_yield);
  assign take_req = ~replay_go & req_eligible & ~take_ntc;
  assign take = take_req | take_ntc;
  assign take_wait = take_ntc ? ntc_wait : req_wait;
  assign dep_source = take_req ? req_match : '0;
  assign wait_dep_take = take_wait & take_req;
  assign wait_pend_take = take_wait & take_ntc;

  assign req_pop = take_req;
  assign ntc_pop = take_ntc;

  always_ff @(posedge clk)
    if (!rst_n)
      prefer_notice <= 1'b0;
    else if (take)
      prefer_notice <= take_req;

  // allocation, lowest free entry
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] alloc;
  logic [3:0]         alloc_id;

  always_comb begin
    lowest_free = '0;
    alloc_id = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--)
      if (!live[e]) begin
        lowest_free = '0;
        lowest_free[e] = 1'b1;
        alloc_id = 4'(e);
      end
  end

  assign alloc = take ? lowest_free : '0;

  // entry contents
  logic [15:0] take_hdr;
  logic [REGION_BITS-1:0] take_region;
  logic [2:0]  take_line;

  assign take_hdr = take_ntc ? ntc_head_hdr : req_head_hdr;
  assign take_region = take_ntc ? ntc_head_region : req_head_region;
  assign take_line = take_ntc ? ntc_head_line : req_head_line;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    sf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (alloc[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic        stored_notice;
    logic [15:0] stored_hdr;
    logic [REGION_BITS-1:0] stored_region;
    logic [2:0]  stored_line;

    always_ff @(posedge entry_clk) begin
      stored_notice <= take_ntc;
      stored_hdr <= take_hdr;
      stored_region <= take_region;
      stored_line <= take_line;
    end

    assign notice[e] = stored_notice;
    assign entry_hdr[e] = stored_hdr;
    assign entry_region[e] = stored_region;
    assign entry_line[e] = stored_line;

    assign entry_bank[e] = entry_region[e][1:0];
    assign entry_set[e] = entry_region[e][9:2];

    // dependences clear as the entries they wait for complete
    always_ff @(posedge clk)
      if (alloc[e])
        dep[e] <= dep_source & ~done_event;
      else
        dep[e] <= dep[e] & ~done_event;
  end

  // state flags
  logic [ENTRIES-1:0] issue_pick;

  assign issue_pick = replay_go ? replay_pick : '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      live <= '0;
      issued <= '0;
      wait_dep <= '0;
      wait_pend <= '0;
      wait_credit <= '0;
      ready <= '0;
      replay <= '0;
    end else begin
      live <= (live & ~done_event) | alloc;
      issued <= (issued & ~done_event & ~pend_event & ~credit_event) | issue_pick | (take_wait ? '0 : alloc);
      wait_dep <= (wait_dep & ~issue_pick) | (wait_dep_take ? alloc : '0);
      wait_pend <= (wait_pend & ~pend_woken) | pend_event | (wait_pend_take ? alloc : '0);
      wait_credit <= (wait_credit & ~credit_woken) | credit_event;
      ready <= (ready & ~issue_pick) | pend_woken | credit_woken;
      replay <= (replay & ~issue_pick) | credit_woken;
    end

  // age order, row j marks the entries younger than j
  logic age_clk;

  sf_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  for (genvar j = 0; j < ENTRIES; j++) begin : g_age
    always_ff @(posedge age_clk)
      older[j] <= lowest_free[j] ? '0 : older[j] | lowest_free;
  end

  // issue
  logic [3:0]  pick_id;
  logic [15:0] pick_hdr;
  logic [REGION_BITS-1:0] pick_region;
  logic [2:0]  pick_line;
  logic        pick_notice;
  logic        pick_replay;

  always_comb begin
    pick_id = 4'd0;
    pick_hdr = 16'h0000;
    pick_region = '0;
    pick_line = 3'd0;
    pick_notice = 1'b0;
    pick_replay = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_id = pick_id | (replay_pick[e] ? 4'(e) : 4'd0);
      pick_hdr = pick_hdr | (replay_pick[e] ? entry_hdr[e] : 16'h0000);
      pick_region = pick_region | (replay_pick[e] ? entry_region[e] : '0);
      pick_line = pick_line | (replay_pick[e] ? entry_line[e] : 3'd0);
      pick_notice = pick_notice | (replay_pick[e] & notice[e]);
      pick_replay = pick_replay | (replay_pick[e] & replay[e]);
    end
  end

  assign issue_valid = replay_go | (take & ~take_wait);
  assign issue_notice = replay_go ? pick_notice : take_ntc;
  assign issue_replay = replay_go & pick_replay;
  assign issue_id = replay_go ? pick_id : alloc_id;
  assign issue_hdr = replay_go ? pick_hdr : take_hdr;
  assign issue_region = replay_go ? pick_region : take_region;
  assign issue_line = replay_go ? pick_line : take_line;

  // egress slots of requests that went back to wait
  always_comb begin
    slot_release = 3'd0;
    for (int e = 0; e < ENTRIES; e++)
      slot_release = slot_release + {2'b00, (pend_event[e] | credit_event[e]) & ~notice[e]};
  end

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  // completions only for issued entries
  always_ff @(posedge clk)
    if (rst_n && checks_on)
      assert ((done_event | pend_event | credit_event) == ((done_event | pend_event | credit_event) & issued));

endmodule
