// Back-invalidation sequencer. Victims from the four banks pass a staging
// queue into the victim store, a circular queue of 128 entries in two register
// files, and the head victim sends one invalidate per line of its mask. Each
// cycle's victims are stamped with the count of responses captured before
// them, and the store is read only for victims whose stamp the count of
// responses sent has reached. After the last invalidate has left the east
// pins the victim's bank gets the pending clear for its set.
module sf_binv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  ring_node_id,

  input  logic [3:0]  vic_valid,
  input  logic [7:0]  vic_set [4],
  input  logic [22:0] vic_tag [4],
  input  logic [63:0] vic_presence [4],
  input  logic [7:0]  vic_lines [4],

  input  logic [3:0]  rsp_valid,
  input  logic        response_sent,

  output logic         inv_valid,
  output logic [127:0] inv_flit,
  input  logic         inv_ready,

  output logic [3:0]  pend_valid,
  output logic [7:0]  pend_set,
  output logic        busy
);

  // Victims come only from requests, at most twelve are in the banks and
  // the queue drains one a cycle, so it never holds more than twelve.
  localparam int STAGE_DEPTH = 12;
  localparam int STAMP_DEPTH = 8;
  localparam int VICTIM_BITS = 2 + 8 + 23 + 64 + 8;

  // victims arriving this cycle
  logic [2:0] arrivals;
  logic [2:0] responses;
  logic [3:0] stage_position [4];
  logic [3:0] stage_write_pointer;

  function automatic logic [3:0] wrap(input logic [4:0] value);
    wrap = value >= 5'(STAGE_DEPTH) ? 4'(value - 5'(STAGE_DEPTH)) : value[3:0];
  endfunction

  always_comb begin
    arrivals = 3'd0;
    responses = 3'd0;
    for (int b = 0; b < 4; b++) begin
      stage_position[b] = wrap({1'b0, stage_write_pointer} + {2'b00, arrivals});
      arrivals = arrivals + {2'b00, vic_valid[b]};
      responses = responses + {2'b00, rsp_valid[b]};
    end
  end

  // staging queue
  // Entry q takes its data from lane q mod 4, as the victims of one cycle go
  // to consecutive entries and the depth is a multiple of four.
  logic [VICTIM_BITS-1:0] lane [4];

  always_comb
    for (int l = 0; l < 4; l++) begin
      lane[l] = '0;
      for (int b = 0; b < 4; b++)
        lane[l] = lane[l] | ((vic_valid[b] & (stage_position[b][1:0] == 2'(l)))
                             ? {2'(b), vic_set[b], vic_tag[b], vic_presence[b], vic_lines[b]} : '0);
    end

  logic [VICTIM_BITS-1:0] stage [STAGE_DEPTH];
  logic [3:0]             stage_read_pointer;
  logic [4:0]             stage_count;
  logic                   store_write;

  for (genvar q = 0; q < STAGE_DEPTH; q++) begin : g_stage
    logic [3:0] hit;
    logic       stage_clk;

    for (genvar b = 0; b < 4; b++) begin : g_hit
      assign hit[b] = vic_valid[b] & (stage_position[b] == 4'(q));
    end

    sf_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (|hit),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    logic [VICTIM_BITS-1:0] entry;

    always_ff @(posedge stage_clk)
      entry <= lane[q % 4];

    assign stage[q] = entry;
  end

  assign store_write = |stage_count;

  always_ff @(posedge clk)
    if (!rst_n) begin
      stage_write_pointer <= 4'd0;
      stage_read_pointer <= 4'd0;
      stage_count <= 5'd0;
    end else begin
      stage_write_pointer <= wrap({1'b0, stage_write_pointer} + {2'b00, arrivals});
      stage_read_pointer <= wrap({1'b0, stage_read_pointer} + {4'd0, store_write});
      stage_count <= stage_count + {2'b00, arrivals} - {4'd0, store_write};
    end

  // response stamps
  // A response of the same cycle as a victim did not leave its bank before
  // it, so the stamp is the count of earlier cycles.
  logic [6:0] captured;
  logic [6:0] sent;
  logic [6:0] stamp;

  assign stamp = captured;

  always_ff @(posedge clk)
    if (!rst_n) begin
      captured <= 7'd0;
      sent <= 7'd0;
    end else begin
      captured <= captured + {4'd0, responses};
      sent <= sent + {6'd0, response_sent};
    end

  // One stamp entry per distinct stamp counts its victims. Stamps still
  // waiting lie within the twelve egress slots of the sent count, so
  // seven-bit counters compare without ambiguity.
  logic [6:0] stamp_value [STAMP_DEPTH];
  logic [7:0] stamp_victims [STAMP_DEPTH];
  logic [2:0] stamp_head;
  logic [2:0] stamp_tail;
  logic [3:0] stamp_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] head_lag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       stamp_pop;
  logic       stamp_merge;
  logic       stamp_push;
  logic [2:0] stamp_last;
  logic       stamp_full;
  logic [7:0] cleared;

  assign head_lag = sent - stamp_value[stamp_head];
  assign stamp_pop = |stamp_count & ~head_lag[6];
  assign stamp_last = stamp_tail - 3'd1;
  assign stamp_full = stamp_count == 4'(STAMP_DEPTH);

  // A full queue merges new victims into its tail and raises the tail's
  // stamp. They then wait for a few later responses too, which is safe.
  assign stamp_merge = |arrivals & |stamp_count & ((stamp_value[stamp_last] == stamp) | stamp_full)
                     & ~(stamp_pop & (stamp_count == 4'd1));
  assign stamp_push = |arrivals & ~stamp_merge;

  for (genvar q = 0; q < STAMP_DEPTH; q++) begin : g_stamp
    logic push_here;
    logic merge_here;
    logic stamp_clk;

    assign push_here = stamp_push & (stamp_tail == 3'(q));
    assign merge_here = stamp_merge & (stamp_last == 3'(q));

    sf_clock_gate u_stamp_gate (
      .clk       (clk),
      .enable    (push_here | merge_here),
      .scan_en   (scan_en),
      .gated_clk (stamp_clk)
    );

    logic [6:0] value;
    logic [7:0] victims;

    always_ff @(posedge stamp_clk) begin
      value <= stamp;
      victims <= (merge_here ? victims : 8'd0) + {5'd0, arrivals};
    end

    assign stamp_value[q] = value;
    assign stamp_victims[q] = victims;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      stamp_head <= 3'd0;
      stamp_tail <= 3'd0;
      stamp_count <= 4'd0;
      cleared <= 8'd0;
    end else begin
      stamp_head <= stamp_head + {2'd0, stamp_pop};
      stamp_tail <= stamp_tail + {2'd0, stamp_push};
      stamp_count <= stamp_count + {3'd0, stamp_push} - {3'd0, stamp_pop};
      cleared <= cleared + (stamp_pop ? stamp_victims[stamp_head] : 8'd0);
    end

  // victim store
  logic [7:0]  store_write_count;
  logic [7:0]  store_read_count;
  logic        store_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] region_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] presence_read_data;
  logic [VICTIM_BITS-1:0] stage_head;

  assign stage_head = stage[stage_read_pointer];

  sf_sram_victim u_store_region (
    .clk           (clk),
    .write         (store_write),
    .write_address (store_write_count[6:0]),
    .write_data    ({23'd0, stage_head[7:0], stage_head[104:72]}),
    .read          (store_read),
    .read_address  (store_read_count[6:0]),
    .read_data     (region_read_data)
  );

  sf_sram_victim u_store_presence (
    .clk           (clk),
    .write         (store_write),
    .write_address (store_write_count[6:0]),
    .write_data    (stage_head[71:8]),
    .read          (store_read),
    .read_address  (store_read_count[6:0]),
    .read_data     (presence_read_data)
  );

  // sequencer
  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ACTIVE
  } state_t;

  state_t     state;
  logic [7:0] remaining;
  logic [7:0] lowest;
  logic [2:0] line;
  logic       last;
  logic       handover;
  logic       remaining_clk;
  logic [1:0] victim_bank;
  logic [7:0] victim_set;
  logic [22:0] victim_tag;
  logic [7:0] victim_lines;

  assign victim_tag = region_read_data[22:0];
  assign victim_set = region_read_data[30:23];
  assign victim_bank = region_read_data[32:31];
  assign victim_lines = region_read_data[40:33];

  assign store_read = (state == IDLE) & (store_write_count != store_read_count) & (cleared != store_read_count);

  always_comb begin
    lowest = remaining & (~remaining + 8'd1);
    line = 3'd0;
    for (int l = 0; l < 8; l++)
      line = line | (lowest[l] ? 3'(l) : 3'd0);
  end

  assign last = (remaining & ~lowest) == 8'd0;
  assign inv_valid = state == ACTIVE;
  assign handover = inv_valid & inv_ready;
  assign inv_flit = {16'd0, victim_tag, victim_set, victim_bank, ring_node_id, line, 6'd0, presence_read_data};

  sf_clock_gate u_remaining_gate (
    .clk       (clk),
    .enable    ((state == LOAD) | handover),
    .scan_en   (scan_en),
    .gated_clk (remaining_clk)
  );

  always_ff @(posedge remaining_clk)
    remaining <= state == LOAD ? victim_lines : remaining & ~lowest;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      store_write_count <= 8'd0;
      store_read_count <= 8'd0;
    end else begin
      store_write_count <= store_write_count + {7'd0, store_write};
      store_read_count <= store_read_count + {7'd0, store_read};
      case (state)
        IDLE:
          if (store_read)
            state <= LOAD;
        LOAD:
          state <= victim_lines == 8'd0 ? IDLE : ACTIVE;
        ACTIVE:
          if (handover & last)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  // pending clear, one cycle after the last invalidate was on the pins
  logic       clear_armed;
  logic       clear_sent;
  logic [1:0] clear_bank;
  logic [7:0] clear_set;
  logic       clear_clk;

  assign clear_sent = ((state == LOAD) & (victim_lines == 8'd0)) | (handover & last);

  sf_clock_gate u_clear_gate (
    .clk       (clk),
    .enable    (clear_sent),
    .scan_en   (scan_en),
    .gated_clk (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    clear_bank <= victim_bank;
    clear_set <= victim_set;
  end

  logic pend_clk;

  sf_clock_gate u_pend_gate (
    .clk       (clk),
    .enable    (clear_armed),
    .scan_en   (scan_en),
    .gated_clk (pend_clk)
  );

  always_ff @(posedge pend_clk)
    pend_set <= clear_set;

  always_ff @(posedge clk)
    if (!rst_n) begin
      clear_armed <= 1'b0;
      pend_valid <= 4'h0;
    end else begin
      clear_armed <= clear_sent;
      for (int b = 0; b < 4; b++)
        pend_valid[b] <= clear_armed & (clear_bank == 2'(b));
    end

  assign busy = |stage_count | (store_write_count != store_read_count) | (state != IDLE) | clear_armed | |pend_valid;

  // assertions
  logic checks_on;

  sf_checks_on u_checks_on (
    .clk   (clk),
    .rst_n (rst_n),
    .on    (checks_on)
  );

  // the bank credits keep both queues within their depth
  always_ff @(posedge clk)
    if (rst_n && checks_on) begin
      assert (stage_count <= 5'(STAGE_DEPTH));
      assert (stamp_count <= 4'(STAMP_DEPTH));
      assert (store_write_count - store_read_count <= 8'd128);
    end

endmodule
