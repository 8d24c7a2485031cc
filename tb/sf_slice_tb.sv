// Self-checking testbench of sf_slice
module sf_slice_tb;

  import sf_pkg::*;
  import sf_ref_pkg::*;

  localparam bit [5:0] NODE = 6'h2B;
  localparam bit [5:0] MASTER = 6'h05;
  localparam real RING_PERIOD = 10.0;
  localparam int WEST_ENTRIES = 8;
  localparam int LINK_UP_LIMIT = 320;

  // Pins
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         west_req_valid = 1'b0;
  logic [15:0]  west_req_hdr = '0;
  logic [63:0]  west_req_flit = '0;
  logic         west_req_credit;
  logic         west_ntc_valid = 1'b0;
  logic [15:0]  west_ntc_hdr = '0;
  logic [63:0]  west_ntc_flit = '0;
  logic         west_ntc_credit;
  logic         west_link_up;
  logic         west_peer_up = 1'b0;
  logic         east_rsp_valid;
  logic [15:0]  east_rsp_hdr;
  logic [63:0]  east_rsp_flit;
  logic         east_rsp_credit = 1'b0;
  logic         east_binv_valid;
  logic [127:0] east_binv_flit;
  logic         east_binv_credit = 1'b0;
  logic         east_link_up;
  logic         east_peer_up = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [5:0]   ring_node_id = NODE;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  sf_slice dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_ring_n       (rst_ring_n),
    .west_req_valid   (west_req_valid),
    .west_req_hdr     (west_req_hdr),
    .west_req_flit    (west_req_flit),
    .west_req_credit  (west_req_credit),
    .west_ntc_valid   (west_ntc_valid),
    .west_ntc_hdr     (west_ntc_hdr),
    .west_ntc_flit    (west_ntc_flit),
    .west_ntc_credit  (west_ntc_credit),
    .west_link_up     (west_link_up),
    .west_peer_up     (west_peer_up),
    .east_rsp_valid   (east_rsp_valid),
    .east_rsp_hdr     (east_rsp_hdr),
    .east_rsp_flit    (east_rsp_flit),
    .east_rsp_credit  (east_rsp_credit),
    .east_binv_valid  (east_binv_valid),
    .east_binv_flit   (east_binv_flit),
    .east_binv_credit (east_binv_credit),
    .east_link_up     (east_link_up),
    .east_peer_up     (east_peer_up),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_node_id     (ring_node_id),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run control
  string       test_name = "basic";
  int          seed = 1;
  real         period_ns = 1.111;
  int          errors = 0;
  longint      cycle = 0;
  longint      ring_cycle = 0;
  bit [63:0]   prng = 64'h9E37_79B9_7F4A_7C15;
  sf_ref_model model;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s at %0.3f ns (core cycle %0d, ring cycle %0d): %s", test_name, $realtime, cycle, ring_cycle, text);
    if (errors > 40) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic bit [31:0] rnd();
    prng ^= prng << 13;
    prng ^= prng >> 7;
    prng ^= prng << 17;
    return prng[31:0];
  endfunction

  bit [63:0] ring_prng = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] ring_rnd();
    ring_prng ^= ring_prng << 13;
    ring_prng ^= ring_prng >> 7;
    ring_prng ^= ring_prng << 17;
    return ring_prng[31:0];
  endfunction

  function automatic int rnd_range(int limit);
    return (limit <= 1) ? 0 : int'(rnd() % limit);
  endfunction

  function automatic bit [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  function automatic logic [47:0] address(int bank, int set, int tag, int line);
    logic [47:0] pa;
    pa = '0;
    pa[47:25] = tag[22:0];
    pa[24:17] = set[7:0];
    pa[16:15] = bank[1:0];
    pa[14:9] = NODE;
    pa[8:6] = line[2:0];
    return pa;
  endfunction

  function automatic region_key_t region_of(int bank, int set, int tag);
    logic [47:0] pa;
    pa = address(bank, set, tag, 0);
    return pa[47:15];
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("trace_ring");
    void'($value$plusargs("period_ns=%f", period_ns));
    prng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    model = new(NODE);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // Reset tracking
  bit     ring_trace = 1'b0;
  bit     core_judge = 1'b0;
  bit     ring_judge = 1'b0;
  longint core_low_cycles = 0;
  longint core_high_cycles = 0;
  longint ring_low_cycles = 0;
  longint ring_high_cycles = 0;
  real    core_low_since = 0.0;
  real    ring_low_since = 0.0;

  always @(negedge rst_core_n) begin
    core_low_since = $realtime;
    core_reset_actions();
  end

  always @(posedge rst_core_n)
    if ($realtime - core_low_since >= 39.0)
      core_judge = 1'b1;

  always @(negedge rst_ring_n) begin
    ring_low_since = $realtime;
    ring_reset_actions();
  end

  longint ring_release_cycle = 0;

  always @(posedge rst_ring_n) begin
    ring_release_cycle = ring_cycle;
    if ($realtime - ring_low_since >= 29.0)
      ring_judge = 1'b1;
  end

  // West sender
  typedef struct {
    bit [15:0]   hdr;
    logic [47:0] address;
    bit          ordered;
    bit          gate;
  } flit_t;

  // A request can be held back until a marked notice has been sent
  bit     req_gate_armed = 1'b0;
  int     req_gate_offset = 0;
  longint gate_cycle = -1;

  flit_t  req_queue[$];
  flit_t  ntc_queue[$];
  int     req_credits = 0;
  int     ntc_credits = 0;
  bit     west_garbage = 1'b1;
  bit     generate_on = 1'b0;
  bit     wide_addresses = 1'b0;
  int     pool_sets = 2;
  int     pool_tags = 12;
  int     gen_req_percent = 60;
  int     gen_ntc_percent = 40;
  int     gen_bad_notice_percent = 10;
  bit     order_ok = 1'b1;
  longint sent_requests = 0;
  longint req_returns = 0;
  longint sent_notices = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_accepted = 0;
  longint offer_gaps = 0;
  int     tag_counter = 0;
  longint send_cycle[bit [15:0]];
  longint max_latency = 0;
  longint latency_samples = 0;
  longint link_rise_cycle = -1;
  int     req_init_pulses = 0;
  int     ntc_init_pulses = 0;
  longint req_last_pulse = -10;
  longint ntc_last_pulse = -10;
  bit     west_link_seen = 1'b0;
  longint peer_change_cycle = -100;
  longint west_first_send = -1;
  longint req_first_pulse = -1;
  longint west_up_cycle = -1;

  function automatic bit [15:0] new_header(bit [5:0] cluster);
    bit [15:0] hdr;
    do begin
      tag_counter = (tag_counter + 1) % 1024;
      hdr = {tag_counter[9:0], cluster};
    end while (model.outstanding.exists(hdr) || send_cycle.exists(hdr));
    return hdr;
  endfunction

  function automatic bit [15:0] push_req(bit [5:0] cluster, logic [47:0] pa);
    flit_t f;
    f.hdr = new_header(cluster);
    f.address = pa;
    f.ordered = order_ok;
    f.gate = 1'b0;
    send_cycle[f.hdr] = -1;
    req_queue.push_back(f);
    return f.hdr;
  endfunction

  function automatic void push_ntc(bit [5:0] cluster, logic [47:0] pa);
    flit_t f;
    f.hdr = {10'(rnd()), cluster};
    f.address = pa;
    f.ordered = 1'b0;
    f.gate = 1'b0;
    ntc_queue.push_back(f);
  endfunction

  function automatic void push_gate_ntc(bit [5:0] cluster, logic [47:0] pa);
    push_ntc(cluster, pa);
    ntc_queue[ntc_queue.size() - 1].gate = 1'b1;
    gate_cycle = -1;
  endfunction

  // Random traffic that keeps every outcome predictable from the pins
  function automatic bit gen_request(output flit_t f);
    int bank;
    int set;
    int tag;
    region_key_t region;
    logic [47:0] pa;
    for (int attempt = 0; attempt < (wide_addresses ? 24 : 6); attempt++) begin
      if (model.tracked_list.size() != 0 && rnd_range(100) < (wide_addresses ? 45 : 50)) begin
        region = model.tracked_list[rnd_range(model.tracked_list.size())];
        if (wide_addresses && (model.region_busy(region) || bank_of(region) != int'(sent_requests % 4)))
          continue;
        pa = {region, NODE, 3'(rnd_range(8)), 6'(rnd())};
      end else begin
        if (wide_addresses) begin
          bank = int'(sent_requests % 4);
          set = rnd_range(256);
          tag = rnd_range(1 << 20);
        end else begin
          bank = rnd_range(4);
          set = 16 * rnd_range(pool_sets) + 3;
          bank = rnd_range(4);
          tag = 100 + rnd_range(pool_tags);
        end
        pa = address(bank, set, tag, rnd_range(8));
        pa[5:0] = 6'(rnd());
        region = pa[47:15];
        // A miss goes only to a quiet set, 48 cycles after the set's last
        // notice, since the pins never show when the bank served a notice. A
        // notice sent after the miss may still go ahead of it, and the model
        // accepts the way that either order gives.
        if (!model.tracked(region) && !model.set_quiet(set_of(region), 48))
          continue;
        if (model.tracked(region) && model.set_debt(set_of(region)) != 0 && rnd_range(4) != 0)
          continue;
      end
      f.hdr = new_header(6'(rnd()));
      f.address = pa;
      f.ordered = order_ok;
      f.gate = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit gen_notice(output flit_t f);
    region_key_t region;
    region_t entry;
    int set_key;
    bit [5:0] cluster;
    int line;
    for (int attempt = 0; attempt < (wide_addresses ? 24 : 6); attempt++) begin
      if (model.tracked_list.size() == 0 || rnd_range(100) < gen_bad_notice_percent || attempt >= 20) begin
        if (wide_addresses)
          region = region_of(int'((sent_notices + 2) % 4), rnd_range(256), rnd_range(1 << 20));
        else
          region = region_of(rnd_range(4), 16 * rnd_range(pool_sets) + 3, 100 + rnd_range(pool_tags));
        cluster = 6'(rnd());
        line = rnd_range(8);
      end else begin
        region = model.tracked_list[rnd_range(model.tracked_list.size())];
        if (wide_addresses && bank_of(region) != int'((sent_notices + 2) % 4))
          continue;
        entry = model.state(region);
        cluster = 6'(rnd());
        for (int i = 0; i < 64 && !entry.presence[cluster]; i++)
          cluster++;
        line = rnd_range(8);
        for (int i = 0; i < 8 && count_of(entry.counts, 3'(line)) == 0; i++)
          line = (line + 1) % 8;
      end
      set_key = set_of(region);
      if (model.region_busy(region) || model.set_debt(set_key) != 0 ||
          (model.draining && set_of(model.drain_region) == set_key))
        continue;
      f.hdr = {10'(rnd()), cluster};
      f.address = {region, NODE, 3'(line), 6'(rnd())};
      f.ordered = 1'b0;
      f.gate = 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // East receiver
  typedef struct {
    int  capacity;
    int  given;
    int  occupied;
    int  policy;
    int  percent;
    longint received;
    int  extra;
  } receiver_t;

  localparam int POLICY_AT_ONCE = 0;
  localparam int POLICY_HOLD = 1;
  localparam int POLICY_RANDOM = 2;
  localparam int POLICY_NEED = 3;

  receiver_t rsp_rx = '{capacity: 31, given: 0, occupied: 0, policy: POLICY_AT_ONCE, percent: 100, received: 0, extra: 0};
  receiver_t binv_rx = '{capacity: 31, given: 0, occupied: 0, policy: POLICY_AT_ONCE, percent: 100, received: 0, extra: 0};
  longint core_reset_cycle = -1000;
  longint east_first_rsp = -1;
  longint last_rsp_cycle = -1;
  longint last_binv_cycle = -1;
  longint binv_seen = 0;
  longint rsp_seen = 0;

  function automatic void receive(ref receiver_t rx, input string name);
    if (rx.given <= 0)
      fail($sformatf("%s flit without a credit", name));
    else
      rx.given--;
    rx.occupied++;
    rx.received++;
  endfunction

  function automatic bit credit_return(ref receiver_t rx, input bit link, input bit need);
    if (!link) begin
      rx.given = 0;
      return 1'b0;
    end
    if (rx.extra > 0) begin
      rx.extra--;
      rx.given++;
      return 1'b1;
    end
    if (rx.policy == POLICY_AT_ONCE)
      rx.occupied = 0;
    else if (rx.policy == POLICY_RANDOM && rx.occupied > 0 && rnd_range(100) < rx.percent)
      rx.occupied--;
    if (rx.policy == POLICY_NEED) begin
      rx.occupied = 0;
      if (rx.given == 0 && need) begin
        rx.given++;
        return 1'b1;
      end
      return 1'b0;
    end
    if (rx.policy != POLICY_HOLD && rx.given + rx.occupied < rx.capacity) begin
      rx.given++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core-side monitor and drivers
  bit [31:0] control_expected = 32'h1;
  int     corrected_expected = 0;
  int     hard_expected = 0;
  bit     hard_seen = 1'b0;
  bit     east_ignore = 1'b0;

  always @(negedge clk_core) begin : core_side
    bit req_pulse;
    bit ntc_pulse;
    bit west_link;
    bit east_link;
    flit_t f;
    bit have;
    cycle++;
    model.now = cycle;

    if (!rst_core_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_high_cycles++;
      core_low_cycles = 0;
    end

    // unknown control outputs
    if (core_judge && !(rst_core_n == 1'b0 && core_low_cycles < 4)) begin
      if ($isunknown({west_req_credit, west_ntc_credit, west_link_up, east_rsp_valid, east_binv_valid, east_link_up}))
        fail($sformatf("unknown control output: credits %b%b links %b%b valids %b%b",
                       west_req_credit, west_ntc_credit, west_link_up, east_link_up, east_rsp_valid, east_binv_valid));
      if (east_rsp_valid === 1'b1 && $isunknown({east_rsp_hdr, east_rsp_flit}))
        fail("unknown response payload");
      if (east_binv_valid === 1'b1 && $isunknown(east_binv_flit))
        fail("unknown invalidate payload");
    end

    // outputs held low in reset
    if (core_judge && !rst_core_n && core_low_cycles >= 4) begin
      if (west_req_credit !== 1'b0 || west_ntc_credit !== 1'b0 || west_link_up !== 1'b0 ||
          east_rsp_valid !== 1'b0 || east_binv_valid !== 1'b0 || east_link_up !== 1'b0)
        fail($sformatf("core output active in reset: credits %b%b links %b%b valids %b%b",
                       west_req_credit, west_ntc_credit, west_link_up, east_link_up, east_rsp_valid, east_binv_valid));
    end

    // east link follows the core reset
    if (core_judge && rst_core_n && core_high_cycles > 8 && east_link_up !== 1'b1)
      fail("east_link_up low while the core is out of reset");

    // west link
    if (core_judge && rst_core_n && west_link_up !== 1'b1 && core_high_cycles > longint'(LINK_UP_LIMIT))
      fail($sformatf("west_link_up still low %0d cycles after the core reset", core_high_cycles));
    if (west_link_up === 1'b1 && !west_link_seen) begin
      west_link_seen = 1'b1;
      link_rise_cycle = cycle;
      west_up_cycle = cycle;
      req_init_pulses = 0;
      ntc_init_pulses = 0;
    end
    if (west_link_up !== 1'b1 && core_judge && !(rst_core_n == 1'b0 && core_low_cycles < 4) && west_link_seen && rst_core_n)
      fail("west_link_up fell without a core reset");
    if (!rst_core_n && core_low_cycles >= 4)
      west_link_seen = 1'b0;

    west_link = west_link_up === 1'b1 && west_peer_up && rst_core_n;
    east_link = east_link_up === 1'b1 && east_peer_up && rst_core_n;
    east_ignore = !rst_core_n && core_low_cycles < 4;

    // west credits
    req_pulse = west_req_credit === 1'b1;
    ntc_pulse = west_ntc_credit === 1'b1;
    if (core_judge && !east_ignore) begin
      if ((req_pulse || ntc_pulse) && (west_link_up !== 1'b1 || (!west_peer_up && cycle - peer_change_cycle > 3)))
        fail("west credit returned while the link is down");
      if (req_pulse && req_credits + 1 > WEST_ENTRIES)
        fail("more request credits than buffer entries");
      if (ntc_pulse && ntc_credits + 1 > WEST_ENTRIES)
        fail("more notice credits than buffer entries");
      if (req_pulse && req_init_pulses < WEST_ENTRIES) begin
        if (req_init_pulses == 0 && cycle - link_rise_cycle > 6)
          fail($sformatf("first request credit %0d cycles after west_link_up", cycle - link_rise_cycle));
        if (req_init_pulses == 0)
          req_first_pulse = cycle;
        if (req_init_pulses != 0 && req_last_pulse != cycle - 1)
          fail("initial request credits not in consecutive cycles");
        req_init_pulses++;
      end else if (!req_pulse && req_init_pulses > 0 && req_init_pulses < WEST_ENTRIES && west_link)
        fail($sformatf("initial request credits stopped after %0d", req_init_pulses));
      if (ntc_pulse && ntc_init_pulses < WEST_ENTRIES) begin
        if (ntc_init_pulses == 0 && cycle - link_rise_cycle > 6)
          fail($sformatf("first notice credit %0d cycles after west_link_up", cycle - link_rise_cycle));
        if (ntc_init_pulses != 0 && ntc_last_pulse != cycle - 1)
          fail("initial notice credits not in consecutive cycles");
        ntc_init_pulses++;
      end else if (!ntc_pulse && ntc_init_pulses > 0 && ntc_init_pulses < WEST_ENTRIES && west_link)
        fail($sformatf("initial notice credits stopped after %0d", ntc_init_pulses));
      if (west_link && west_up_cycle >= 0 && cycle - west_up_cycle == 12 && (req_init_pulses != WEST_ENTRIES || ntc_init_pulses != WEST_ENTRIES))
        fail($sformatf("only %0d and %0d initial credits after the link came up", req_init_pulses, ntc_init_pulses));
    end
    if (req_pulse)
      req_last_pulse = cycle;
    if (ntc_pulse)
      ntc_last_pulse = cycle;

    // east flits
    if (core_judge && !east_ignore) begin
      if (east_rsp_valid === 1'b1) begin
        receive(rsp_rx, "response");
        if (!east_link)
          fail("response sent while the east link is down");
        if (send_cycle.exists(east_rsp_hdr)) begin
          if (send_cycle[east_rsp_hdr] >= 0) begin
            if (cycle - send_cycle[east_rsp_hdr] > max_latency)
              max_latency = cycle - send_cycle[east_rsp_hdr];
            latency_samples++;
          end
          send_cycle.delete(east_rsp_hdr);
        end
        model.response(east_rsp_hdr, east_rsp_flit);
        rsp_seen++;
        last_rsp_cycle = cycle;
      end
      if (east_binv_valid === 1'b1) begin
        receive(binv_rx, "invalidate");
        if (!east_link)
          fail("invalidate sent while the east link is down");
        model.invalidate(east_binv_flit);
        binv_seen++;
        last_binv_cycle = cycle;
      end
    end

    // east credits back
    east_rsp_credit = credit_return(rsp_rx, east_link, model.outstanding.size() != 0);
    east_binv_credit = credit_return(binv_rx, east_link, model.draining || model.open_evictions() != 0);

    // west flits
    if (!west_link) begin
      req_credits = 0;
      ntc_credits = 0;
    end
    west_ntc_valid = 1'b0;
    west_req_valid = 1'b0;
    west_ntc_hdr = 16'(rnd());
    west_ntc_flit = rnd64();
    west_req_hdr = 16'(rnd());
    west_req_flit = rnd64();
    if (west_link && ntc_credits > 0) begin
      have = 1'b0;
      if (ntc_queue.size() != 0) begin
        f = ntc_queue.pop_front();
        have = 1'b1;
      end else if (generate_on && rnd_range(100) < gen_ntc_percent)
        have = gen_notice(f);
      if (!have && generate_on && cycle >= window_start && cycle < window_end)
        offer_gaps++;
      if (have) begin
        west_ntc_valid = 1'b1;
        west_ntc_hdr = f.hdr;
        west_ntc_flit = {16'(rnd()), f.address[47:6], 6'(rnd())};
        ntc_credits--;
        sent_notices++;
        if (f.gate)
          gate_cycle = cycle;
        model.arrive_notice(f.hdr, f.address);
        if (cycle >= window_start && cycle < window_end)
          window_accepted++;
      end
    end
    if (west_link && req_credits > 0 &&
        !(req_gate_armed && (gate_cycle < 0 || cycle < gate_cycle + req_gate_offset))) begin
      have = 1'b0;
      if (req_queue.size() != 0) begin
        f = req_queue.pop_front();
        have = 1'b1;
      end else if (generate_on && rnd_range(100) < gen_req_percent)
        have = gen_request(f);
      if (!have && generate_on && cycle >= window_start && cycle < window_end)
        offer_gaps++;
      if (have) begin
        west_req_valid = 1'b1;
        west_req_hdr = f.hdr;
        west_req_flit = {16'(rnd()), f.address[47:6], 6'(rnd())};
        req_credits--;
        sent_requests++;
        send_cycle[f.hdr] = cycle;
        req_gate_armed = 1'b0;
        if (west_first_send < 0)
          west_first_send = cycle;
        model.arrive_request(f.hdr, f.address, f.ordered);
        if (cycle >= window_start && cycle < window_end)
          window_accepted++;
      end
    end
    if (!west_link_up && west_garbage && rst_core_n) begin
      west_req_valid = 1'(rnd());
      west_ntc_valid = 1'(rnd());
    end
    if (west_link) begin
      req_credits += req_pulse;
      ntc_credits += ntc_pulse;
      req_returns += req_pulse;
    end
  end

  function automatic void core_reset_actions();
    model.reset();
    req_queue.delete();
    ntc_queue.delete();
    send_cycle.delete();
    req_credits = 0;
    ntc_credits = 0;
    rsp_rx.given = 0;
    rsp_rx.occupied = 0;
    binv_rx.given = 0;
    binv_rx.occupied = 0;
    corrected_expected = 0;
    hard_expected = 0;
    hard_seen = 1'b0;
    control_expected = 32'h1;
    west_up_cycle = -1;
    west_first_send = -1;
  endfunction

  // Ring master and checker
  typedef struct {
    bit [31:0] header;
    bit [31:0] data;
    longint    cycle;
    bit        optional;
  } packet_t;

  typedef struct {
    bit [31:0] data;
    bit        first;
    bit        own;
  } word_t;

  word_t     ring_tx[$];
  packet_t   fwd_expect[$];
  bit        ring_rx_half = 1'b0;
  bit [31:0] ring_rx_header;
  longint    ring_rx_cycle;
  bit        access_open = 1'b0;
  bit        access_lost = 1'b0;
  bit        access_done = 1'b0;
  bit [7:0]  access_address;
  bit [1:0]  access_status;
  bit [31:0] access_data;
  longint    access_sent_cycle = -1;
  longint    access_response_cycle = -1;
  longint    last_own_response = -1000;
  longint    ring_reset_cycle = -1000;
  // pin-to-pin cycles of a forwarded word: two input registers and the output
  localparam int RING_FORWARD = 3;
  bit        ring_forward_on = 1'b0;
  int        ring_forward_percent = 30;
  longint    ring_forward_hold = 0;
  longint    ring_forwarded = 0;
  longint    ring_responses = 0;

  // Back-to-back stream through the node, checked word by word
  bit        stream_on = 1'b0;
  bit        stream_drive = 1'b0;
  packet_t   stream_expect[$];
  int        stream_sequence = 0;
  bit        stream_data_due = 1'b0;
  bit [31:0] stream_data_word;
  bit        stream_pins_header = 1'b0;
  bit        stream_sampled_header = 1'b0;
  real       stream_sampled_time = 0.0;
  bit        stream_rx_half = 1'b0;
  bit [31:0] stream_rx_header;
  longint    stream_rx_cycle;
  bit        stream_rx_lag = 1'b0;
  int        stream_low_edges = 0;
  bit        stream_access_request = 1'b0;
  bit        stream_access_write = 1'b0;
  bit [7:0]  stream_access_address;
  bit [31:0] stream_access_value;
  bit [31:0] stream_access_expected;
  bit        stream_access_open = 1'b0;
  bit        stream_access_cut = 1'b0;
  bit        stream_access_answered = 1'b0;
  longint    stream_access_cycle = -1;
  longint    stream_response_cycle = -1;
  longint    stream_rise_cycle = 0;
  string     stream_reset_text = "no ring reset yet";
  real       stream_fall_time = 0.0;
  longint    stream_sent = 0;
  longint    stream_passed = 0;
  longint    stream_lost = 0;
  longint    stream_answered = 0;
  longint    stream_cut = 0;
  longint    stream_first_cycle = 0;
  // ring resets by edge (fall, rise), word last sampled (data, header) and
  // quarter of the ring period since that sampling edge
  int        stream_phases[2][2][4];

  always @(negedge clk_ring) begin : ring_side
    word_t w;
    packet_t p;
    ring_cycle++;
    if (!rst_ring_n) begin
      ring_low_cycles++;
      ring_high_cycles = 0;
    end else begin
      ring_low_cycles = 0;
      ring_high_cycles++;
    end

    if (ring_judge && !(rst_ring_n == 1'b0 && ring_low_cycles < 3)) begin
      if ($isunknown(ring_out_valid))
        fail("unknown ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail("unknown ring word");
    end
    // the stream checker counts rising edges instead
    if (ring_judge && !rst_ring_n && ring_low_cycles >= 4 && ring_out_valid !== 1'b0 && !stream_on)
      fail("ring word sent while the ring node is in reset");

    if (ring_trace && (ring_out_valid === 1'b1 || ring_in_valid === 1'b1 || !rst_ring_n || !rst_core_n))
      $display("ring %0d at %0.1f ns: in %b %h out %b %h resets core %b ring %b", ring_cycle, $realtime,
               ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, rst_core_n, rst_ring_n);
    if (stream_on) begin
      stream_receive();
    end else if (ring_judge) begin
      // Framed by position in and out of reset: the node still sends the
      // data word of a header that left before its reset began.
      if (ring_out_valid === 1'b1) begin
        if (!ring_rx_half) begin
          ring_rx_half = 1'b1;
          ring_rx_header = ring_out_data;
          ring_rx_cycle = ring_cycle;
        end else begin
          ring_rx_half = 1'b0;
          ring_packet(ring_rx_header, ring_out_data, ring_rx_cycle);
        end
      end else if (ring_rx_half) begin
        fail($sformatf("ring packet %h without its data word", ring_rx_header));
        ring_rx_half = 1'b0;
      end
    end

    if (stream_on) begin
      stream_send();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = ring_rnd();
    end
    // The node upstream is not reset with this one, so a packet whose header
    // has been sent still gets its data word.
    if (!stream_on && (rst_ring_n || (ring_tx.size() != 0 && !ring_tx[0].first))) begin
      if (rst_ring_n && ring_tx.size() == 0 && ring_forward_on && ring_high_cycles > ring_forward_hold && ring_rnd() % 100 < ring_forward_percent)
        forward_packet();
      if (ring_tx.size() != 0) begin
        w = ring_tx.pop_front();
        ring_in_valid = 1'b1;
        ring_in_data = w.data;
        if (w.first && w.own)
          access_sent_cycle = ring_cycle;
        if (w.first && !w.own) begin
          p.header = w.data;
          p.data = ring_tx[0].data;
          p.cycle = ring_cycle;
          p.optional = 1'b0;
          fwd_expect.push_back(p);
        end
      end
    end
  end

  function automatic void forward_packet();
    word_t w;
    bit [5:0] destination;
    bit [5:0] source;
    destination = 6'(ring_rnd());
    if (destination == NODE)
      destination++;
    source = 6'(ring_rnd());
    if (source == NODE)
      source--;
    w.first = 1'b1;
    w.own = 1'b0;
    w.data = {2'(1 + ring_rnd() % 3), destination, source, 18'(ring_rnd())};
    if (ring_rnd() % 2 == 0)
      w.data[17:8] = '0;
    ring_tx.push_back(w);
    w.first = 1'b0;
    w.data = ring_rnd();
    ring_tx.push_back(w);
  endfunction

  function automatic void ring_packet(bit [31:0] header, bit [31:0] data, longint when);
    packet_t p;
    longint latency;
    if (header[31:30] == 2'd3 && header[23:18] == NODE) begin
      if (!access_open) begin
        // a response whose header left before the node's reset began
        if (access_lost && header[7:0] == access_address && when <= ring_reset_cycle + 3) begin
          ring_responses++;
          return;
        end
        fail($sformatf("ring response %h %h with no access open", header, data));
        return;
      end
      if (header[7:0] != access_address || header[15:8] != 0 || header[29:24] != MASTER)
        fail($sformatf("ring response header %h for access to %h", header, access_address));
      if (header[17:16] == 2'd3)
        fail($sformatf("ring response status 3 in %h", header));
      access_status = header[17:16];
      access_data = data;
      access_done = 1'b1;
      access_open = 1'b0;
      access_response_cycle = when;
      last_own_response = when;
      ring_responses++;
      return;
    end
    while (fwd_expect.size() != 0 && fwd_expect[0].optional &&
           !(fwd_expect[0].header == header && fwd_expect[0].data == data))
      void'(fwd_expect.pop_front());
    if (fwd_expect.size() == 0) begin
      fail($sformatf("ring packet %h %h not expected", header, data));
      return;
    end
    p = fwd_expect.pop_front();
    if (p.header != header || p.data != data) begin
      fail($sformatf("forwarded packet %h %h, expected %h %h", header, data, p.header, p.data));
      // realign on the packet that did come out
      while (fwd_expect.size() != 0 && !(fwd_expect[0].header == header && fwd_expect[0].data == data))
        void'(fwd_expect.pop_front());
      if (fwd_expect.size() != 0)
        void'(fwd_expect.pop_front());
      return;
    end
    latency = when - p.cycle;
    ring_forwarded++;
    if (latency < RING_FORWARD || latency > RING_FORWARD + 2)
      fail($sformatf("forwarded packet %h took %0d ring cycles", header, latency));
    else if (latency != RING_FORWARD && when - last_own_response > 16 && when - ring_reset_cycle > 16)
      fail($sformatf("forwarded packet %h lagged %0d ring cycles with no response inserted", header, latency));
  endfunction

  function automatic void ring_reset_actions();
    // packets not yet started are dropped, a data word already due is kept
    word_t due;
    bit keep;
    keep = ring_tx.size() != 0 && !ring_tx[0].first;
    if (keep)
      due = ring_tx[0];
    ring_tx.delete();
    if (keep)
      ring_tx.push_back(due);
    foreach (fwd_expect[i])
      fwd_expect[i].optional = 1'b1;
    if (access_open) begin
      access_lost = 1'b1;
      access_open = 1'b0;
    end
    ring_reset_cycle = ring_cycle;
  endfunction

  // Stream sender: packets to other nodes with no idle cycle, kept up through
  // every ring reset because the node upstream is not reset with this one
  function automatic void stream_send();
    packet_t p;
    bit [5:0] destination;
    bit [5:0] source;
    if (stream_data_due) begin
      ring_in_valid = 1'b1;
      ring_in_data = stream_data_word;
      stream_data_due = 1'b0;
      stream_pins_header = 1'b0;
      return;
    end
    stream_pins_header = stream_drive;
    if (!stream_drive) begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      return;
    end
    ring_in_valid = 1'b1;
    stream_data_due = 1'b1;

    // own access in the next packet slot
    if (stream_access_request && !stream_access_open && rst_ring_n) begin
      stream_access_request = 1'b0;
      stream_access_open = 1'b1;
      stream_access_cut = 1'b0;
      stream_access_answered = 1'b0;
      stream_access_cycle = ring_cycle;
      if (ring_cycle == stream_rise_cycle + 1)
        stream_first_cycle++;
      ring_in_data = {stream_access_write ? 2'd2 : 2'd1, NODE, MASTER, 2'b00, 8'h00, stream_access_address};
      stream_data_word = stream_access_write ? stream_access_value : 32'h0;
      return;
    end

    // A data word never has bits 15:8 zero, so a data word taken for a
    // header makes a packet that was never sent.
    stream_sequence++;
    destination = 6'(ring_rnd());
    if (destination == NODE)
      destination++;
    source = 6'(ring_rnd());
    if (source == NODE)
      source--;
    p.header = {2'(1 + ring_rnd() % 3), destination, source, 2'(ring_rnd()), 8'h00, 8'(stream_sequence)};
    p.data = {16'(stream_sequence), 8'h5A, 8'(stream_sequence >> 16) ^ 8'hC3};
    p.cycle = ring_cycle;
    p.optional = !rst_ring_n;
    stream_expect.push_back(p);
    stream_sent++;
    ring_in_data = p.header;
    stream_data_word = p.data;
  endfunction

  // Stream checker: every word at the output pins, framed by position alone,
  // in and out of reset
  function automatic void stream_receive();
    packet_t p;

    // The node is in reset from the third rising edge after the fall, behind
    // its two-stage synchronizer. In that cycle it may still send the data
    // word of a packet whose header has left, and nothing after it.
    if (!rst_ring_n && ring_out_valid === 1'b1) begin
      if (stream_low_edges == 3 && !stream_rx_half)
        fail($sformatf("ring packet started with %h in the node's first reset cycle; %s", ring_out_data, stream_reset_text));
      if (stream_low_edges >= 4)
        fail($sformatf("ring word %h sent while the ring node is in reset; %s", ring_out_data, stream_reset_text));
    end

    if (ring_out_valid === 1'b1) begin
      if (!stream_rx_half) begin
        stream_rx_half = 1'b1;
        stream_rx_header = ring_out_data;
        stream_rx_cycle = ring_cycle;
        stream_rx_lag = stream_response_cycle > stream_rise_cycle;
      end else begin
        stream_rx_half = 1'b0;
        stream_packet(stream_rx_header, ring_out_data, stream_rx_cycle, stream_rx_lag);
      end
    end else if (stream_rx_half) begin
      fail($sformatf("ring word %h left the output alone, no data word followed; %s", stream_rx_header, stream_reset_text));
      stream_rx_half = 1'b0;
    end

    // overdue packets: a lagged header leaves after five cycles, its data word after six
    while (stream_expect.size() != 0 && ring_cycle - stream_expect[0].cycle > RING_FORWARD + 4) begin
      p = stream_expect.pop_front();
      if (p.optional)
        stream_lost++;
      else
        fail($sformatf("packet %h %h sent in ring cycle %0d never left the ring output; %s",
                       p.header, p.data, p.cycle, stream_reset_text));
    end

    if (stream_access_open && !stream_access_cut && ring_cycle - stream_access_cycle > 200) begin
      fail($sformatf("no ring response to the access to %h sent in ring cycle %0d", stream_access_address, stream_access_cycle));
      stream_access_open = 1'b0;
    end
  endfunction

  function automatic void stream_packet(bit [31:0] header, bit [31:0] data, longint when, bit lag);
    packet_t p;
    int found;
    longint latency;

    // response from this node
    if (header[31:30] == 2'd3 && header[23:18] == NODE) begin
      if (!stream_access_open) begin
        fail($sformatf("ring response %h %h with no access open; %s", header, data, stream_reset_text));
        return;
      end
      if (header != {2'd3, MASTER, NODE, 2'b00, 8'h00, stream_access_address} || data != stream_access_expected)
        fail($sformatf("ring response %h %h to the access to %h, expected data %h", header, data,
                       stream_access_address, stream_access_expected));
      stream_access_open = 1'b0;
      stream_access_answered = 1'b1;
      stream_response_cycle = when;
      stream_answered++;
      return;
    end

    found = -1;
    foreach (stream_expect[i])
      if (found < 0 && stream_expect[i].header == header && stream_expect[i].data == data)
        found = i;
    if (found < 0) begin
      fail($sformatf("ring output packet %h %h matches no packet sent (a data word taken for a header, or a packet sent twice); %s",
                     header, data, stream_reset_text));
      return;
    end
    for (int i = 0; i < found; i++) begin
      p = stream_expect.pop_front();
      if (p.optional)
        stream_lost++;
      else
        fail($sformatf("packet %h %h sent in ring cycle %0d lost, %h %h sent after it left; %s",
                       p.header, p.data, p.cycle, header, data, stream_reset_text));
    end
    p = stream_expect.pop_front();
    stream_passed++;

    // up to two cycles more behind a response inserted since the last reset
    latency = when - p.cycle;
    if (latency != RING_FORWARD && !(lag && latency > RING_FORWARD && latency <= RING_FORWARD + 2))
      fail($sformatf("packet %h %h sent in ring cycle %0d left after %0d ring cycles%s; %s", header, data, p.cycle,
                     latency, lag ? "" : " with no response inserted", stream_reset_text));
  endfunction

  always @(posedge clk_ring)
    if (stream_on) begin
      stream_sampled_header = stream_pins_header;
      stream_sampled_time = $realtime;
      stream_low_edges = rst_ring_n ? 0 : stream_low_edges + 1;
    end

  function automatic string word_name(bit header);
    string name;
    name = header ? "header" : "data";
    return name;
  endfunction

  function automatic void stream_phase(int edge_kind);
    real since;
    since = $realtime - stream_sampled_time;
    stream_phases[edge_kind][stream_sampled_header][since < 2.5 ? 0 : since < 5.0 ? 1 : since < 7.5 ? 2 : 3]++;
  endfunction

  // Every packet not yet out when the reset starts may be lost whole
  task automatic stream_reset_pulse(real length_ns, bit access_after);
    rst_ring_n = 1'b0;
    stream_fall_time = $realtime;
    stream_phase(0);
    stream_reset_text = $sformatf("ring reset fell at %0.1f ns, %0.1f ns after a %s word was sampled", $realtime,
                                  $realtime - stream_sampled_time, word_name(stream_sampled_header));
    if (ring_trace)
      $display("%s", stream_reset_text);
    foreach (stream_expect[i])
      stream_expect[i].optional = 1'b1;
    if (stream_access_open)
      stream_access_cut = 1'b1;
    #(length_ns);

    rst_ring_n = 1'b1;
    stream_rise_cycle = ring_cycle;
    stream_phase(1);
    stream_reset_text = $sformatf("%s, rose at %0.1f ns (%0.1f ns long), %0.1f ns after a %s word was sampled",
                                  stream_reset_text, $realtime, $realtime - stream_fall_time,
                                  $realtime - stream_sampled_time, word_name(stream_sampled_header));
    if (ring_trace)
      $display("%s", stream_reset_text);
    if (stream_access_open) begin
      stream_access_open = 1'b0;
      stream_cut++;
    end
    if (access_after)
      stream_access_request = 1'b1;
  endtask

  task automatic stream_access(bit write, bit [7:0] register_address, bit [31:0] value, bit [31:0] expected);
    stream_access_write = write;
    stream_access_address = register_address;
    stream_access_value = value;
    stream_access_expected = expected;
  endtask

  // A header goes onto the pins at the falling clock edge, so offsets below
  // 5 ns start the reset before the rising edge that samples it
  task automatic stream_align(real offset_ns);
    do begin
      @(negedge clk_ring);
      #0.1;
    end while (!stream_pins_header);
    #(offset_ns - 0.1);
  endtask

  task automatic stream_settle();
    longint start;
    repeat (8) @(negedge clk_ring);
    start = ring_cycle;
    while ((stream_access_request || stream_access_open) && ring_cycle - start < 250)
      @(negedge clk_ring);
    repeat (4) @(negedge clk_ring);
  endtask

  task automatic ring_access(input bit write, input bit [7:0] register_address, input bit [31:0] value,
                             output bit answered, output bit [1:0] status, output bit [31:0] data);
    word_t w;
    longint start;
    while (access_open)
      @(negedge clk_ring);
    access_address = register_address;
    access_done = 1'b0;
    access_lost = 1'b0;
    access_open = 1'b1;
    access_sent_cycle = -1;
    w.own = 1'b1;
    w.first = 1'b1;
    w.data = {write ? 2'd2 : 2'd1, NODE, MASTER, 2'b00, 8'h00, register_address};
    ring_tx.push_back(w);
    w.first = 1'b0;
    w.data = write ? value : 32'h0;
    ring_tx.push_back(w);
    start = ring_cycle;
    while (!access_done && !access_lost && ring_cycle - start < 400)
      @(negedge clk_ring);
    answered = access_done;
    status = access_status;
    data = access_data;
    if (!access_done && !access_lost) begin
      access_open = 1'b0;
      fail($sformatf("no ring response to the access to %h", register_address));
    end
  endtask

  task automatic reg_read(input bit [7:0] register_address, output bit [31:0] data, output bit [1:0] status);
    bit answered;
    ring_access(1'b0, register_address, 32'h0, answered, status, data);
  endtask

  task automatic reg_expect(input bit [7:0] register_address, input bit [31:0] expected);
    bit [31:0] data;
    bit [1:0] status;
    reg_read(register_address, data, status);
    if (status != 0)
      fail($sformatf("read of register %h: status %0d", register_address, status));
    else if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", register_address, data, expected));
  endtask

  task automatic reg_write(input bit [7:0] register_address, input bit [31:0] value, input bit [1:0] expected_status = 2'd0);
    bit answered;
    bit [1:0] status;
    bit [31:0] data;
    ring_access(1'b1, register_address, value, answered, status, data);
    if (answered && status != expected_status)
      fail($sformatf("write of register %h: status %0d, expected %0d", register_address, status, expected_status));
    if (answered && data != 0)
      fail($sformatf("write of register %h answered with data %h", register_address, data));
  endtask

  function automatic bit [31:0] status_expected();
    bit [31:0] value;
    value = '0;
    value[0] = 1'b1;
    value[1] = model.victims_in_store() != 0 || model.draining;
    value[3] = hard_seen;
    return value;
  endfunction

  // Every register against the model, at a quiet point
  task automatic check_registers();
    bit [31:0] data;
    bit [1:0] status;
    reg_expect(8'h00, ID_VALUE);
    reg_expect(8'h01, control_expected);
    reg_expect(8'h02, status_expected());
    reg_expect(8'h03, corrected_expected);
    reg_expect(8'h04, hard_expected);
    reg_expect(8'h05, 32'h0);
    reg_expect(8'h06, model.stale_count);
    reg_expect(8'h07, model.zero_count);
    reg_expect(8'h10, 32'h0);
  endtask

  task automatic check_missing(input bit [7:0] register_address);
    bit [31:0] data;
    bit [1:0] status;
    reg_read(register_address, data, status);
    if (status != 2'd2 || data != 0)
      fail($sformatf("read of missing register %h: status %0d data %h", register_address, status, data));
  endtask

  task automatic clear_counters();
    reg_write(8'h03, rnd());
    reg_write(8'h04, rnd());
    reg_write(8'h05, rnd());
    reg_write(8'h06, rnd());
    reg_write(8'h07, rnd());
    corrected_expected = 0;
    hard_expected = 0;
    model.stale_count = 0;
    model.zero_count = 0;
  endtask

  // Waits
  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_link();
    longint start;
    start = cycle;
    while (!(west_link_up === 1'b1 && req_credits > 0 && east_link_up === 1'b1)) begin
      @(negedge clk_core);
      if (cycle - start > 2000) begin
        fail("west link never came up");
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit = 20000);
    longint start;
    start = cycle;
    while (req_queue.size() != 0 || ntc_queue.size() != 0 || !model.idle()) begin
      @(negedge clk_core);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("not quiet after %0d cycles: %0d requests outstanding, victim draining %0d, queues %0d %0d",
                       limit, model.outstanding.size(), model.draining, req_queue.size(), ntc_queue.size()));
        dump_outstanding();
        return;
      end
    end
    cycles(40);
  endtask

  function automatic void dump_outstanding();
    int shown;
    shown = 0;
    $display("  open evictions %0d, victims %0d, tracked %0d", model.open_evictions(), model.victims_in_store(), model.tracked_list.size());
    foreach (model.deferred[r])
      if (model.deferred[r].size() != 0)
        $display("  region %h holds %0d transfers back", r, model.deferred[r].size());
    foreach (model.outstanding[h]) begin
      if (shown++ < 8)
        $display("  outstanding %h region %h line %0d resolved %0d since cycle %0d", h,
                 model.outstanding[h].region, model.outstanding[h].line, model.outstanding[h].resolved,
                 model.outstanding[h].cycle);
    end
  endfunction

  task automatic wait_notices_sent();
    while (ntc_queue.size() != 0)
      @(negedge clk_core);
    cycles(1);
  endtask

  task automatic wait_response(bit [15:0] hdr, int limit = 2000);
    longint start;
    start = cycle;
    while (send_cycle.exists(hdr) || model.outstanding.exists(hdr)) begin
      @(negedge clk_core);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("no response to %h", hdr));
        return;
      end
    end
  endtask

  task automatic power_up(real core_ns, real ring_ns);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    west_peer_up = 1'b0;
    east_peer_up = 1'b0;
    fork
      begin
        #(core_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(ring_ns);
        rst_ring_n = 1'b1;
      end
    join
    cycles(3);
    west_peer_up = 1'b1;
    east_peer_up = 1'b1;
    wait_link();
  endtask

  // Directed helpers
  function automatic int first_line(bit [31:0] counts);
    for (int l = 0; l < 8; l++)
      if (count_of(counts, 3'(l)) != 0)
        return l;
    return 0;
  endfunction

  function automatic int first_cluster(bit [63:0] presence);
    for (int c = 0; c < 64; c++)
      if (presence[c])
        return c;
    return -1;
  endfunction

  task automatic fill_set(int bank, int set, int first_tag, int count, int cluster_base);
    bit [15:0] last;
    for (int i = 0; i < count; i++)
      last = push_req(6'(cluster_base + i), address(bank, set, first_tag + i, i % 8));
    wait_response(last);
  endtask

  // Find the victim of an open eviction: requests to the candidates that
  // hit come back, the victim's waits until its invalidates leave.
  task automatic probe_victim(int bank, int set, int first_tag, int count, bit [5:0] cluster, int line,
                              output int victim_tag);
    bit [15:0] headers[$];
    victim_tag = -1;
    for (int i = 0; i < count; i++)
      headers.push_back(push_req(cluster, address(bank, set, first_tag + i, line)));
    cycles(80);
    for (int i = 0; i < count; i++)
      if (model.outstanding.exists(headers[i])) begin
        if (victim_tag >= 0)
          fail($sformatf("two candidates of set %0d still wait: tags %0d and %0d", set, victim_tag, first_tag + i));
        victim_tag = first_tag + i;
      end
    if (victim_tag < 0)
      fail($sformatf("no request to set %0d waits on its victim", set));
  endtask

  // Tests
  task automatic test_basic();
    bit [15:0] h;
    bit [15:0] hdrs[$];
    region_t entry;
    int victim;

    check_registers();
    check_missing(8'h08);
    check_missing(8'h0F);
    check_missing(8'h11);
    check_missing(8'hFF);

    // control and read-only registers
    reg_write(8'h01, 32'hFFFF_FFFE);
    control_expected = 32'h0;
    reg_expect(8'h01, 32'h0);
    reg_write(8'h01, 32'hFFFF_FFFF);
    control_expected = 32'h1;
    reg_expect(8'h01, 32'h1);
    reg_write(8'h00, 32'h1234_5678);
    reg_write(8'h02, 32'hFFFF_FFFF);
    reg_write(8'h10, 32'hFFFF_FFFF);
    reg_write(8'h08, 32'hFFFF_FFFF, 2'd2);
    check_registers();

    // misses, then hits from other clusters
    ring_forward_on = 1'b1;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        void'(push_req(6'(i * 7 + b), address(b, 5 + i, 1000 + i, i)));
    wait_quiet();
    for (int round = 0; round < 3; round++)
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 4; i++)
          void'(push_req(6'(rnd()), address(b, 5 + i, 1000 + i, rnd_range(8))));
    wait_quiet();

    // a requester that is already present
    h = push_req(6'd63, address(2, 9, 77, 1));
    wait_response(h);
    h = push_req(6'd0, address(2, 9, 77, 1));
    h = push_req(6'd63, address(2, 9, 77, 2));
    wait_quiet();

    // notices: decrement, stale, zero count, region emptied
    push_ntc(6'd63, address(2, 9, 77, 1));
    push_ntc(6'd0, address(2, 9, 77, 1));
    push_ntc(6'd5, address(2, 9, 77, 2));
    push_ntc(6'd63, address(2, 9, 77, 4));
    push_ntc(6'd12, address(1, 200, 31, 0));
    wait_quiet();
    check_registers();
    push_ntc(6'd63, address(2, 9, 77, 2));
    wait_quiet();
    h = push_req(6'd4, address(2, 9, 77, 3));
    wait_quiet();
    push_ntc(6'd4, address(2, 9, 77, 3));
    push_ntc(6'd4, address(2, 9, 77, 3));
    wait_quiet();

    // request and notice to one region in the same cycle: the notice goes first
    h = push_req(6'd9, address(3, 40, 555, 6));
    wait_quiet();
    push_ntc(6'd9, address(3, 40, 555, 6));
    h = push_req(6'd10, address(3, 40, 555, 6));
    wait_quiet();
    if (model.state(region_of(3, 40, 555)).presence != 64'd1 << 10)
      fail("same-cycle notice and request left the wrong presence");

    // sticky count
    for (int i = 0; i < 20; i++)
      void'(push_req(6'(i), address(0, 60, 4242, 5)));
    wait_quiet();
    for (int i = 0; i < 20; i++)
      push_ntc(6'(i), address(0, 60, 4242, 5));
    wait_quiet();
    entry = model.state(region_of(0, 60, 4242));
    if (!entry.tracked || count_of(entry.counts, 5) != 15)
      fail("model lost the sticky count");
    check_registers();
    clear_counters();
    check_registers();

    // evictions in one set, with the sticky region among the candidates
    for (int i = 1; i < WAYS; i++) begin
      h = push_req(6'(i + 20), address(0, 60, 5000 + i, i % 8));
      h = push_req(6'(i + 40), address(0, 60, 5000 + i, (i + 3) % 8));
    end
    wait_quiet();
    for (int i = 0; i < 3 * WAYS; i++) begin
      h = push_req(6'(rnd()), address(0, 60, 6000 + i, rnd_range(8)));
      wait_quiet();
    end
    if (model.evictions < 2 * WAYS)
      fail($sformatf("only %0d evictions", model.evictions));

    // evictions in every bank, back to back
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < WAYS; i++)
        void'(push_req(6'(i), address(b, 70, 7000 + i, i % 8)));
    wait_quiet();
    for (int b = 0; b < 4; b++) begin
      void'(push_req(6'd50, address(b, 70, 7100, 0)));
      void'(push_req(6'd51, address(b, 71, 7100, 0)));
    end
    wait_quiet();
    check_registers();

    // west peer drops and comes back
    west_peer_up = 1'b0;
    peer_change_cycle = cycle;
    cycles(20);
    west_peer_up = 1'b1;
    link_rise_cycle = cycle;
    west_up_cycle = cycle;
    req_init_pulses = 0;
    ntc_init_pulses = 0;
    cycles(20);
    if (req_credits != WEST_ENTRIES || ntc_credits != WEST_ENTRIES)
      fail($sformatf("credits after the west peer came back: %0d and %0d", req_credits, ntc_credits));
    for (int i = 0; i < 8; i++)
      void'(push_req(6'(i), address(i % 4, 90, 9000, i)));
    wait_quiet();
    ring_forward_on = 1'b0;
    check_registers();
  endtask

  task automatic test_region();
    bit [15:0] h;
    longint first;
    longint interval;
    region_key_t region;
    ring_forward_on = 1'b1;

    // many requests to one region
    first = cycle + 1;
    for (int i = 0; i < 64; i++)
      h = push_req(6'(i), address(1, 33, 31337, i % 8));
    wait_response(h, 5000);
    interval = (cycle - first) * 100 / 64;
    $display("FIGURE region_interval_centicycles %0d", interval);
    wait_quiet();
    check_registers();

    // notices and requests to the hot region in bursts
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 24; i++)
        push_ntc(6'(rnd_range(64)), address(1, 33, 31337, rnd_range(8)));
      wait_notices_sent();
      for (int i = 0; i < 16; i++)
        h = push_req(6'(rnd_range(64)), address(1, 33, 31337, rnd_range(8)));
      wait_quiet();
    end

    // two regions of one bank and set, alternating
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 8; i++)
        h = push_req(6'(8 * round + i), address(2, 7, 11 + (i % 2), i % 8));
      wait_quiet();
      for (int i = 0; i < 4; i++)
        push_ntc(6'(8 * round + i), address(2, 7, 11 + (i % 2), i % 8));
      wait_notices_sent();
    end
    wait_quiet();

    // a notice stream that takes a region out, then back in
    region = region_of(3, 99, 4);
    for (int i = 0; i < 8; i++)
      h = push_req(6'(i), address(3, 99, 4, i));
    wait_quiet();
    for (int i = 0; i < 8; i++)
      push_ntc(6'(i), address(3, 99, 4, i));
    wait_notices_sent();
    h = push_req(6'd40, address(3, 99, 4, 2));
    wait_quiet();
    if (model.state(region).presence != 64'd1 << 40)
      fail("region not re-allocated after its notices");
    ring_forward_on = 1'b0;
    check_registers();
  endtask

  // Spend the response credits that the slice holds
  task automatic spend_response_credits(int bank);
    int spent;
    spent = 0;
    rsp_rx.policy = POLICY_HOLD;
    while (rsp_rx.given != 0 && spent < 64) begin
      void'(push_req(6'(spent), address(bank, 200 + spent / 8, 800 + spent, 0)));
      cycles(3);
      spent++;
    end
    cycles(40);
    if (rsp_rx.given != 0)
      fail($sformatf("slice still holds %0d response credits", rsp_rx.given));
  endtask

  // A request behind an older notice to its region that still waits in the
  // notice channel, behind stale notices to a busy bank. The notice empties
  // the region, so the request allocates it again with a zero vector.
  task automatic notice_hold_case(int backlog, int offset, int set);
    localparam int HOT_TAG = 23'h7F_FFFF;
    bit [15:0] h;
    h = push_req(6'd3, address(3, set, HOT_TAG, 5));
    wait_quiet();
    for (int i = 0; i < backlog; i++)
      push_ntc(6'(rnd()), address(0, 100 + i, 9000 + i, 0));
    push_gate_ntc(6'd3, address(3, set, HOT_TAG, 5));
    req_gate_offset = offset;
    req_gate_armed = 1'b1;
    h = push_req(6'd9, address(3, set, HOT_TAG, 2));
    wait_quiet();
    if (model.state(region_of(3, set, HOT_TAG)).presence != 64'd1 << 9)
      fail($sformatf("request behind a notice (backlog %0d, offset %0d): presence %h", backlog, offset,
                     model.state(region_of(3, set, HOT_TAG)).presence));
  endtask

  // Victims that fill the stamp queue while every response is held, so the
  // later ones join its tail. Odd rounds start with one more victim, so the
  // tail meets each of the eight entries whatever a round adds.
  task automatic stamp_rounds();
    int held;
    bit [15:0] h;
    for (int i = 0; i < 12; i++)
      for (int w = 0; w < WAYS; w++)
        void'(push_req(6'(w), address(i % 4, 160 + i / 4, 1900 + w, w)));
    for (int k = 0; k < 31; k++)
      void'(push_req(6'd0, address(k % 4, 170 + k / 4, 1800, 0)));
    wait_quiet();
    for (int round = 0; round < 16; round++) begin
      if (round % 2 == 1) begin
        h = push_req(6'd50, address(3, 162, 2000 + 16 * round + 15, 0));
        wait_quiet();
      end

      // spend the response credits that the slice holds
      rsp_rx.policy = POLICY_HOLD;
      cycles(5);
      held = rsp_rx.given;
      for (int k = 0; k < held; k++)
        h = push_req(6'(round + 1), address(k % 4, 170 + k / 4, 1800, 0));
      wait_response(h);
      cycles(20);
      if (rsp_rx.given != 0)
        fail($sformatf("slice still holds %0d response credits", rsp_rx.given));

      // eleven victims: the first one's stamp is met at once, eight fill the
      // queue and the last two join the tail
      for (int i = 0; i < 11; i++) begin
        void'(push_req(6'(i), address(i % 4, 160 + i / 4, 2000 + 16 * round + i, 0)));
        cycles(2);
      end
      cycles(80);
      rsp_rx.policy = POLICY_AT_ONCE;
      wait_quiet();
    end
  endtask

  // The response slots (Specification, Back-invalidation and egress): a
  // request takes one of 12 at dispatch and returns it when its response
  // leaves the east output register. With every response held, exactly 12
  // requests to free regions leave the request channel, each returning its
  // request credit, and the rest wait there until credits come back.
  task automatic response_slots();
    localparam int SLOTS = 12;
    longint returns_before;
    longint start;
    longint taken;

    // the slice holds no response credit, and exactly one credit for each
    // response still held lets those leave, so every slot is free
    spend_response_credits(2);
    rsp_rx.extra = model.outstanding.size();
    start = cycle;
    while ((rsp_rx.extra != 0 || model.outstanding.size() != 0) && cycle - start < 200)
      cycles(1);
    cycles(20);
    if (rsp_rx.given != 0 || model.outstanding.size() != 0)
      fail($sformatf("response slots not emptied: %0d credits in the slice, %0d responses held",
                     rsp_rx.given, model.outstanding.size()));

    returns_before = req_returns;
    for (int k = 0; k < SLOTS + WEST_ENTRIES + 4; k++)
      void'(push_req(6'(k), address(k % 4, 60 + k / 4, 12000 + k, k % 8)));
    cycles(200);
    taken = req_returns - returns_before;
    if (taken != SLOTS)
      fail($sformatf("%0d requests left the request channel while every response was held, against %0d response slots",
                     taken, SLOTS));
    rsp_rx.policy = POLICY_AT_ONCE;
    wait_quiet();
    check_registers();
  endtask

  task automatic test_races();
    int victim;
    bit [15:0] h;
    bit [15:0] e;
    region_t entry;
    int holder;

    // invalidate credits only while an invalidate is due
    binv_rx.policy = POLICY_NEED;

    // requests behind notices still in the notice channel, in the same cycle
    // and later, at both turns of the table
    for (int c = 0; c < 32; c++) begin
      // move the notice buffer's write place on
      for (int i = 0; i < c % 8; i++)
        push_ntc(6'(rnd()), address(0, 120 + i, 9100 + i, 0));
      wait_quiet();
      notice_hold_case(5 + (c / 4) % 8, c % 3, 8'hE0 + c);
    end
    check_registers();

    // stale notice replayed after a request re-allocates its region
    fill_set(0, 20, 300, WAYS, 8);
    for (int i = 0; i < WAYS; i++)
      void'(push_req(6'(30 + i), address(0, 20, 300 + i, 3)));
    wait_quiet();
    if (binv_rx.given != 0)
      fail("bench left an invalidate credit");
    binv_rx.policy = POLICY_HOLD;
    e = push_req(6'd44, address(0, 20, 399, 5));
    wait_response(e);
    probe_victim(0, 20, 300, WAYS, 6'd45, 3, victim);
    if (victim >= 0) begin
      entry = model.state(region_of(0, 20, victim));
      holder = first_cluster(entry.presence);
      push_ntc(6'(holder), address(0, 20, victim, 3));
      push_ntc(6'd45, address(0, 20, victim, 3));
      h = push_req(6'd46, address(0, 20, victim, 3));
      cycles(50);
      reg_expect(8'h02, 32'h3);
      binv_rx.policy = POLICY_NEED;
      wait_quiet();
      // the late notice of a cluster that was invalidated
      push_ntc(6'(holder), address(0, 20, victim, 3));
      h = push_req(6'd47, address(0, 20, victim, 3));
      wait_quiet();
      entry = model.state(region_of(0, 20, victim));
      if (!entry.tracked || entry.presence != ((64'd1 << 45) | (64'd1 << 46) | (64'd1 << 47)) || count_of(entry.counts, 3) != 3)
        fail($sformatf("re-allocated victim state %h %h", entry.presence, entry.counts));
    end
    binv_rx.policy = POLICY_NEED;
    wait_quiet();
    check_registers();

    // a wait that crosses the pending clear, at every offset
    for (int offset = 0; offset < 12; offset++) begin
      fill_set(1, 40 + offset, 400, WAYS, 0);
      wait_quiet();
      binv_rx.policy = POLICY_HOLD;
      e = push_req(6'd20, address(1, 40 + offset, 480, 0));
      wait_response(e);
      cycles(20);
      binv_rx.policy = POLICY_NEED;
      cycles(offset);
      h = push_req(6'd21, address(1, 40 + offset, 481, 1));
      wait_quiet();
    end
    check_registers();
    stamp_rounds();
    response_slots();

    // an invalidate must not overtake an earlier response of its bank
    fill_set(3, 10, 700, WAYS, 0);
    for (int i = 0; i < 6; i++)
      void'(push_req(6'(i), address(3, 30 + i, 710, 0)));
    wait_quiet();
    spend_response_credits(0);
    for (int i = 0; i < 6; i++)
      void'(push_req(6'(10 + i), address(3, 30 + i, 710, 1)));
    void'(push_req(6'd33, address(3, 10, 790, 2)));
    cycles(150);
    rsp_rx.policy = POLICY_AT_ONCE;
    wait_quiet();

    // the same with responses of every bank held
    spend_response_credits(1);
    for (int i = 0; i < 8; i++)
      void'(push_req(6'(i), address(i % 4, 150, 810 + i, 0)));
    void'(push_req(6'd34, address(3, 10, 791, 2)));
    cycles(120);
    rsp_rx.policy = POLICY_RANDOM;
    rsp_rx.percent = 30;
    wait_quiet();
    rsp_rx.policy = POLICY_AT_ONCE;
    check_registers();
  endtask

  // Spend the invalidate credits that the slice holds on one-line victims
  // in full sets of one bank
  task automatic spend_invalidate_credits(int tag, int bank = 1, int first_set = 0, int sets = 64);
    bit [15:0] h;
    binv_rx.policy = POLICY_HOLD;
    for (int s = 0; s < 64 && binv_rx.given != 0; s++) begin
      h = push_req(6'(s), address(bank, first_set + s % sets, tag + s, 0));
      wait_quiet();
    end
    if (binv_rx.given != 0)
      fail($sformatf("slice still holds %0d invalidate credits", binv_rx.given));
  endtask

  // Bank 0 with every store credit in use and invalidate credits held
  task automatic fill_bank_store(int tag);
    bit [15:0] victims[$];
    spend_invalidate_credits(tag);
    for (int s = 0; s < STORE_CREDITS; s++)
      victims.push_back(push_req(6'(s), address(0, s, tag, 0)));
    foreach (victims[i])
      wait_response(victims[i], 1500);
  endtask

  // A credit that returns while the bank has a credit waiter belongs to the
  // oldest waiter, so a later miss of the bank that needs one keeps waiting.
  task automatic test_credit_order();
    localparam int WAITER_SETS = 41;
    bit [15:0] oldest;
    bit [15:0] later;
    int oldest_set;
    int later_set;
    binv_rx.policy = POLICY_AT_ONCE;
    for (int s = 40; s < 40 + WAITER_SETS; s++)
      fill_set(0, s, 100, WAYS, 8);
    wait_quiet();
    fill_bank_store(300);
    oldest = push_req(6'd40, address(0, 40, 300, 0));
    oldest_set = 40;
    cycles(60);
    if (!model.outstanding.exists(oldest))
      fail("a miss finished with every store credit of its bank in use");

    // 128 rounds, twice the range of the bank's six-bit credit counts. The
    // hold alternates by one cycle so that the rounds don't keep step with
    // them. Each woken waiter reads its set through an ECC retry, so its
    // replay mark also passes the retry queue.
    for (int k = 0; k < 128; k++) begin
      later_set = 40 + (k + 1) % WAITER_SETS;
      sf_sram_fault_pkg::stuck_instance = "u_bank0";
      sf_sram_fault_pkg::stuck_set = oldest_set;
      sf_sram_fault_pkg::stuck_bit = VALID_BIT;
      sf_sram_fault_pkg::stuck_value = 1'b0;
      sf_sram_fault_pkg::stuck_enable = 1'b1;
      binv_rx.extra = 1;
      cycles(k % 12);
      later = push_req(6'(41 + k), address(0, later_set, 301 + k, 0));
      cycles(80 + k % 2);
      sf_sram_fault_pkg::stuck_enable = 1'b0;
      corrected_expected++;
      hard_expected++;
      hard_seen = 1'b1;
      if (model.outstanding.exists(oldest))
        fail($sformatf("oldest credit waiter %h not served by the returned credit (round %0d)", oldest, k));
      if (!model.outstanding.exists(later))
        fail($sformatf("later miss %h took the credit reserved for the oldest waiter (round %0d)", later, k));
      oldest = later;
      oldest_set = later_set;
    end
    binv_rx.policy = POLICY_AT_ONCE;
    wait_quiet();

    // every credit back in the pool, and no more
    fill_bank_store(301);
    later = push_req(6'd50, address(0, 52, 301, 0));
    cycles(200);
    if (!model.outstanding.exists(later))
      fail("bank 0 took more victims than its store credits");
    binv_rx.policy = POLICY_AT_ONCE;
    wait_quiet();
    check_registers();
  endtask

  task automatic test_store();
    bit [15:0] waiters[$];
    bit [15:0] h;
    int sets;
    // 128 victims held with no invalidate credits, then credit waits
    binv_rx.policy = POLICY_HOLD;
    sets = STORE_CREDITS + 1;
    for (int s = 0; s < sets; s++)
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < WAYS; i++)
          void'(push_req(6'(i + 8 * b), address(b, s, 100 + i, (i + s) % 8)));
    wait_quiet();
    ring_forward_on = 1'b1;
    order_ok = 1'b1;
    for (int s = 0; s < sets; s++)
      for (int b = 0; b < 4; b++) begin
        h = push_req(6'(50 + b), address(b, s, 200, s % 8));
        if (s == sets - 1)
          waiters.push_back(h);
      end
    cycles(600);
    if (binv_seen != 0)
      fail($sformatf("%0d invalidates without credits", binv_seen));
    foreach (waiters[i])
      if (!model.outstanding.exists(waiters[i]))
        fail($sformatf("request %h finished with the victim store full", waiters[i]));
    reg_expect(8'h02, 32'h3);

    // other banks' hits go on while the store is full
    for (int b = 0; b < 4; b++)
      h = push_req(6'd60, address(b, sets + 3, 300, 0));
    wait_response(h);

    binv_rx.policy = POLICY_RANDOM;
    binv_rx.percent = 50;
    wait_quiet(40000);
    binv_rx.policy = POLICY_AT_ONCE;
    check_registers();
    test_credit_order();

    // responses held: dispatch stops and west credits run out
    rsp_rx.policy = POLICY_HOLD;
    generate_on = 1'b1;
    wide_addresses = 1'b1;
    gen_bad_notice_percent = 20;
    cycles(400);
    generate_on = 1'b0;
    begin
      longint done_before;
      done_before = model.requests_done;
      cycles(100);
      if (model.requests_done != done_before)
        fail("responses without credits");
      if (req_credits != 0)
        fail($sformatf("request channel still offers %0d credits with responses held", req_credits));
    end
    rsp_rx.policy = POLICY_RANDOM;
    rsp_rx.percent = 20;
    binv_rx.policy = POLICY_RANDOM;
    binv_rx.percent = 40;
    generate_on = 1'b1;
    cycles(1500);
    generate_on = 1'b0;
    rsp_rx.policy = POLICY_AT_ONCE;
    binv_rx.policy = POLICY_AT_ONCE;
    wait_quiet(40000);
    ring_forward_on = 1'b0;
    check_registers();
  endtask

  task automatic ecc_transfer(bit notice, bit [5:0] cluster, int tag, int line, bit erring);
    bit [15:0] h;
    if (notice)
      push_ntc(cluster, address(2, 77, tag, line));
    else
      h = push_req(cluster, address(2, 77, tag, line));
    wait_quiet();
    if (erring) begin
      corrected_expected++;
      hard_expected++;
      hard_seen = 1'b1;
    end
  endtask

  // Stored word of a tracked region, with its check byte
  function automatic bit [127:0] entry_word(region_key_t region, region_t entry);
    bit [127:0] word;
    int column;
    word = '0;
    word[22:0] = region[32:10];
    word[23] = 1'b1;
    word[87:24] = entry.presence;
    word[119:88] = entry.counts;

    // Hsiao columns: the values with three, five or seven bits set, in order
    column = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(value) == 3 || $countones(value) == 5 || $countones(value) == 7) begin
        if (word[column])
          word[127:120] = word[127:120] ^ 8'(value);
        column++;
      end
    return word;
  endfunction

  // One stuck bit at every position of one set in every bank, at both values,
  // so that every way corrects every column. The set holds WAYS - 1 regions
  // and one clean invalid way. Evictions in other sets of each bank go on
  // beside the stale notices, so pending clears meet their retries at many
  // offsets.
  task automatic ecc_columns();
    localparam int SET = 200;
    region_key_t members[$];
    region_t entry;
    bit [127:0] word;
    bit differs;
    int tag;
    int cluster;

    for (int b = 0; b < 4; b++)
      for (int i = 0; i < WAYS - 1; i++) begin
        tag = int'(rnd() & 32'h007F_FFFF);
        for (int k = 0; k < 3; k++)
          void'(push_req(6'(rnd()), address(b, SET, tag, rnd_range(8))));
      end
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 4; s++)
        for (int w = 0; w < WAYS; w++)
          void'(push_req(6'(w), address(b, 210 + s, 3000 + w, 0)));
    wait_quiet();

    for (int step = 0; step < 256; step++) begin
      for (int b = 0; b < 4; b++)
        void'(push_req(6'(rnd()), address(b, 210 + step % 4, 4000 + step, 0)));
      cycles((step / 2) % 24);
      sf_sram_fault_pkg::stuck_instance = "";
      sf_sram_fault_pkg::stuck_set = SET;
      sf_sram_fault_pkg::stuck_bit = step / 2;
      sf_sram_fault_pkg::stuck_value = 1'(step % 2);
      sf_sram_fault_pkg::stuck_enable = 1'b1;
      for (int b = 0; b < 4; b++)
        push_ntc(6'(rnd()), address(b, SET, 5000 + step, 0));
      wait_notices_sent();
      cycles(40);
      sf_sram_fault_pkg::stuck_enable = 1'b0;

      // a bank counts the notice once if any way reads a changed bit
      for (int b = 0; b < 4; b++) begin
        members.delete();
        foreach (model.tracked_list[i])
          if (set_of(model.tracked_list[i]) == 4 * SET + b)
            members.push_back(model.tracked_list[i]);
        differs = members.size() < WAYS && step % 2 == 1;
        foreach (members[i]) begin
          word = entry_word(members[i], model.state(members[i]));
          if (word[step / 2] != 1'(step % 2))
            differs = 1'b1;
        end
        if (differs) begin
          corrected_expected++;
          hard_expected++;
        end
      end
    end
    hard_seen = 1'b1;
    wait_quiet();
    check_registers();

    // with the fault gone the set reads clean, hits, and empties as the model says
    members.delete();
    foreach (model.tracked_list[i])
      if (set_of(model.tracked_list[i]) / 4 == SET)
        members.push_back(model.tracked_list[i]);
    foreach (members[i])
      void'(push_req(6'(rnd()), {members[i], NODE, 3'(rnd_range(8)), 6'(rnd())}));
    wait_quiet();
    foreach (members[i]) begin
      entry = model.state(members[i]);
      cluster = first_cluster(entry.presence);
      for (int l = 0; l < 8; l++)
        repeat (count_of(entry.counts, 3'(l)))
          push_ntc(6'(cluster), {members[i], NODE, 3'(l), 6'(rnd())});
    end
    wait_quiet();
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < WAYS; w++)
        void'(push_req(6'(w), address(b, SET, 6000 + w, w)));
    wait_quiet();
    check_registers();
  endtask

  task automatic test_ecc();
    bit [15:0] h;
    // tag bit 0 stuck at 0 in every way of bank 2, set 77: odd tags read wrong
    sf_sram_fault_pkg::stuck_instance = "u_bank2";
    sf_sram_fault_pkg::stuck_set = 77;
    sf_sram_fault_pkg::stuck_bit = 0;
    sf_sram_fault_pkg::stuck_value = 1'b0;
    sf_sram_fault_pkg::stuck_enable = 1'b1;
    order_ok = 1'b0;

    ecc_transfer(1'b0, 6'd1, 20, 0, 1'b0);
    ecc_transfer(1'b0, 6'd2, 22, 1, 1'b0);
    check_registers();

    // one erring way
    ecc_transfer(1'b0, 6'd3, 41, 2, 1'b0);
    check_registers();
    ecc_transfer(1'b0, 6'd4, 41, 2, 1'b1);
    ecc_transfer(1'b0, 6'd5, 40, 3, 1'b1);
    ecc_transfer(1'b0, 6'd6, 20, 0, 1'b1);
    ecc_transfer(1'b1, 6'd3, 41, 2, 1'b1);
    ecc_transfer(1'b1, 6'd9, 41, 2, 1'b1);
    check_registers();

    // a second erring way in the same set
    ecc_transfer(1'b0, 6'd7, 43, 4, 1'b1);
    ecc_transfer(1'b0, 6'd8, 43, 4, 1'b1);
    ecc_transfer(1'b0, 6'd9, 42, 5, 1'b1);
    ecc_transfer(1'b0, 6'd10, 41, 6, 1'b1);
    ecc_transfer(1'b1, 6'd7, 43, 4, 1'b1);
    check_registers();

    // other sets and banks see nothing
    for (int b = 0; b < 4; b++)
      h = push_req(6'd11, address(b, 78, 41, 0));
    h = push_req(6'd12, address(1, 77, 41, 0));
    wait_quiet();
    check_registers();
    clear_counters();
    reg_expect(8'h02, 32'h9);

    // correction off: the data is used as read
    sf_sram_fault_pkg::stuck_enable = 1'b0;
    h = push_req(6'd13, address(3, 12, 5, 0));
    wait_quiet();
    sf_sram_fault_pkg::stuck_instance = "u_bank3";
    sf_sram_fault_pkg::stuck_set = 12;
    sf_sram_fault_pkg::stuck_bit = 24 + 63;
    sf_sram_fault_pkg::stuck_value = 1'b1;
    sf_sram_fault_pkg::stuck_enable = 1'b1;
    reg_write(8'h01, 32'h0);
    control_expected = 32'h0;
    begin
      region_t entry;
      entry = model.regions[region_of(3, 12, 5)];
      entry.presence[63] = 1'b1;
      model.regions[region_of(3, 12, 5)] = entry;
    end
    h = push_req(6'd14, address(3, 12, 5, 0));
    wait_quiet();
    sf_sram_fault_pkg::stuck_enable = 1'b0;
    reg_write(8'h01, 32'h1);
    control_expected = 32'h1;
    clear_counters();
    h = push_req(6'd15, address(3, 12, 5, 1));
    wait_quiet();
    check_registers();
    order_ok = 1'b1;
    ecc_columns();
  endtask

  task automatic core_reset_pulse(real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  task automatic random_traffic(int length);
    generate_on = 1'b1;
    cycles(length);
    generate_on = 1'b0;
  endtask

  task automatic test_reset_mid();
    bit answered;
    bit [1:0] status;
    bit [31:0] data;
    bit [15:0] h;
    bit [15:0] held[$];
    longint up;

    ring_forward_on = 1'b1;
    pool_sets = 3;
    rsp_rx.policy = POLICY_RANDOM;
    rsp_rx.percent = 70;
    binv_rx.policy = POLICY_RANDOM;
    binv_rx.percent = 70;
    reg_write(8'h01, 32'h0);
    control_expected = 32'h0;

    for (int round = 0; round < 3; round++) begin
      // core reset alone in mid-traffic
      generate_on = 1'b1;
      cycles(300 + 50 * round);
      #(period_ns * 0.3 * round);
      fork
        core_reset_pulse(60.0 + 20.0 * round);
        begin
          // a core-register write while the core is in reset is refused
          #(5.0);
          ring_access(1'b1, 8'h01, 32'h0, answered, status, data);
          if (status != 2'd1)
            fail($sformatf("write sent while the core is in reset answered with status %0d", status));
        end
      join
      generate_on = 1'b0;
      h = push_req(6'd7, address(round, 3, 100 + round, 0));
      push_ntc(6'd8, address(round + 1, 3, 101, 0));
      wait_link();
      cycles(2);
      if (west_first_send != req_first_pulse + 1)
        fail($sformatf("first request after the reset sent in cycle %0d, first credit in %0d", west_first_send, req_first_pulse));
      wait_response(h);
      control_expected = 32'h1;
      generate_on = 1'b1;
      cycles(200);
      generate_on = 1'b0;
      wait_quiet();
      check_registers();

      // ring reset alone in mid-traffic, with a ring access straight after
      generate_on = 1'b1;
      reg_write(8'h01, 32'h0);
      control_expected = 32'h0;
      fork
        begin
          bit a2;
          bit [1:0] s2;
          bit [31:0] d2;
          ring_access(1'b0, 8'h06, 32'h0, a2, s2, d2);
        end
        begin
          while (access_sent_cycle < 0)
            @(negedge clk_ring);
          repeat (round + 1) @(negedge clk_ring);
          #(1.7 * round);
          ring_reset_pulse(30.0 + 10.0 * round);
        end
      join
      // first ring cycle after the reset ends
      ring_access(1'b0, 8'h00, 32'h0, answered, status, data);
      if (!answered || status != 0 || data != ID_VALUE)
        fail($sformatf("access right after the ring reset: answered %0d status %0d data %h", answered, status, data));
      if (access_sent_cycle != ring_release_cycle + 1)
        fail($sformatf("bench sent the first ring access in cycle %0d, reset ended after %0d", access_sent_cycle, ring_release_cycle));
      cycles(300);
      generate_on = 1'b0;
      wait_quiet();
      check_registers();
      reg_write(8'h01, 32'h1);
      control_expected = 32'h1;
    end

    // a core reset with victims outstanding clears every pending bit
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 3; s++)
        fill_set(b, 150 + s, 600, WAYS, 0);
    wait_quiet();
    spend_invalidate_credits(1000, 0, 150, 3);
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 3; s++)
        h = push_req(6'd30, address(b, 150 + s, 700, 1));
    wait_response(h);
    cycles(20);

    // a miss in a set whose victim is still held waits for the victim
    for (int b = 0; b < 4; b++)
      held.push_back(push_req(6'd32, address(b, 150, 900, 3)));
    cycles(400);
    foreach (held[i])
      if (model.outstanding.exists(held[i]) == 0)
        fail($sformatf("miss %h in a set with its victim held was answered", held[i]));
    core_reset_pulse(60.0);
    wait_link();
    binv_rx.policy = POLICY_RANDOM;
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 3; s++)
        h = push_req(6'd31, address(b, 150 + s, 800, 2));
    wait_quiet();

    // long core reset: ring status and refused accesses
    fork
      core_reset_pulse(400.0);
      begin
        #(60.0);
        reg_expect(8'h10, 32'h1);
        ring_access(1'b0, 8'h00, 32'h0, answered, status, data);
        if (status != 2'd1)
          fail($sformatf("core register read in reset: status %0d", status));
        ring_access(1'b1, 8'h01, 32'h0, answered, status, data);
        if (status != 2'd1)
          fail($sformatf("core register write in reset: status %0d", status));
        ring_access(1'b0, 8'h20, 32'h0, answered, status, data);
        if (status != 2'd2)
          fail($sformatf("missing register in core reset: status %0d", status));
      end
    join
    wait_link();
    reg_expect(8'h10, 32'h0);
    check_registers();
    ring_forward_on = 1'b0;
  endtask

  task automatic test_reset_min();
    bit answered;
    bit [1:0] status;
    bit [31:0] data;
    int duration;
    bit [15:0] h;

    // from the random start: some traffic, then every reset at each ring cycle of an access
    ring_forward_on = 1'b1;
    generate_on = 1'b1;
    cycles(200);
    generate_on = 1'b0;
    wait_quiet();
    ring_forward_on = 1'b0;
    check_registers();
    ring_access(1'b0, 8'h07, 32'h0, answered, status, data);
    duration = int'(access_response_cycle - access_sent_cycle) + 2;
    if (duration > 14)
      duration = 14;

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= duration; offset++) begin
        bit write;
        write = (offset % 2 == 0);
        reg_write(8'h01, 32'h0);
        control_expected = 32'h0;
        fork
          ring_access(write, 8'h01, 32'h1, answered, status, data);
          begin
            while (access_sent_cycle < 0 || !access_open)
              @(negedge clk_ring);
            repeat (offset) @(negedge clk_ring);
            #(RING_PERIOD * (0.1 + 0.8 * (rnd_range(100) / 100.0)));
            case (kind)
              0: core_reset_pulse(40.0);
              1: ring_reset_pulse(30.0);
              default: fork
                core_reset_pulse(40.0);
                ring_reset_pulse(30.0);
              join
            endcase
          end
        join
        // the first-cycle ring access is the reset_mid run's check
        repeat (6) @(negedge clk_ring);
        if (kind != 1) begin
          if (answered && status == 2'd0 && !write && data != 32'h0 && data != 32'h1)
            fail($sformatf("read around a core reset gave %h", data));
          wait_link();
          control_expected = 32'h1;
        end else begin
          cycles(10);
          if (answered && status == 2'd0 && write)
            control_expected = 32'h1;
          else if (!answered && write) begin
            bit [1:0] s2;
            bit [31:0] d2;
            reg_read(8'h01, d2, s2);
            if (s2 != 0 || (d2 != 0 && d2 != 1))
              fail($sformatf("CONTROL after a lost write reads %h status %0d", d2, s2));
            control_expected = d2;
          end
          if (answered && status != 2'd0)
            fail($sformatf("access cut by a ring reset answered with status %0d", status));
        end
        reg_expect(8'h01, control_expected);
        reg_expect(8'h00, ID_VALUE);
        h = push_req(6'(offset), address(kind, offset, 5, 0));
        wait_quiet();
      end

    // A write cut by a ring reset that starts within 21.5 ns of its data word
    // on the pins is never applied. The node raises its request at the
    // earliest one cycle after the word has left its two input registers,
    // and by then the core's copy of the reset (at most three core cycles)
    // already holds the core half of the handshake.
    for (int step = 0; step < 11; step++) begin
      reg_write(8'h01, 32'h0);
      control_expected = 32'h0;
      fork
        ring_access(1'b1, 8'h01, 32'h1, answered, status, data);
        begin
          while (access_sent_cycle < 0 || !access_open) begin
            @(negedge clk_ring);
            #0.1;
          end
          #(RING_PERIOD - 0.1 + 1.5 + 2.0 * step);
          ring_reset_pulse(30.0);
        end
      join
      repeat (6) @(negedge clk_ring);
      if (answered)
        fail($sformatf("write cut by a ring reset %0.1f ns after its data word was answered", 1.5 + 2.0 * step));
      reg_expect(8'h01, 32'h0);
    end
    reg_write(8'h01, 32'h1);
    control_expected = 32'h1;

    // core alone, ring alone and both at minimum length in mid-traffic
    ring_forward_on = 1'b1;
    ring_forward_hold = 6;
    for (int kind = 0; kind < 3; kind++) begin
      generate_on = 1'b1;
      cycles(150);
      #(0.37 * kind);
      case (kind)
        0: core_reset_pulse(40.0);
        1: ring_reset_pulse(30.0);
        default: fork
          core_reset_pulse(40.0);
          ring_reset_pulse(30.0);
        join
      endcase
      if (kind != 1)
        generate_on = 1'b0;
      wait_link();
      generate_on = 1'b1;
      cycles(150);
      generate_on = 1'b0;
      wait_quiet();
      check_registers();
    end
    ring_forward_on = 1'b0;
  endtask

  // Ring resets through a back-to-back stream of packets to other nodes
  task automatic test_ring_stream();
    real offsets[6] = '{0.3, 2.5, 4.7, 5.3, 7.5, 9.7};
    real lengths[7] = '{30.0, 40.0, 50.0, 60.0, 32.2, 37.8, 45.6};
    bit [7:0] addresses[3] = '{8'h00, 8'h01, 8'h10};
    bit [31:0] expected[3] = '{ID_VALUE, 32'h0, 32'h0};
    longint delay;
    int answered;
    int cut;

    stream_on = 1'b1;
    stream_drive = 1'b1;
    stream_rise_cycle = ring_cycle;
    repeat (12) @(negedge clk_ring);

    // Each length with the reset starting at six offsets within each word of
    // a packet. After every other reset the first packet is a read of ID.
    stream_access(1'b0, 8'h00, 32'h0, ID_VALUE);
    for (int l = 0; l < 7; l++)
      for (int word = 0; word < 2; word++)
        for (int o = 0; o < 6; o++) begin
          stream_align(10.0 * word + offsets[o]);
          stream_reset_pulse(lengths[l], (l + word + o) % 2 == 0);
          stream_settle();
        end

    // Resets around the response of an access, from before it is inserted to
    // after it has left. A reset first clears any lag.
    for (int r = 0; r < 3; r++) begin
      stream_access(r == 1, addresses[r], 32'h1, expected[r]);
      stream_align(2.5);
      stream_reset_pulse(30.0, 1'b0);
      stream_settle();
      stream_access_request = 1'b1;
      stream_settle();
      if (!stream_access_answered) begin
        fail($sformatf("access to %h in the stream not answered", addresses[r]));
        continue;
      end
      delay = stream_response_cycle - stream_access_cycle;
      answered = 0;
      cut = 0;
      for (longint k = delay - 6; k <= delay + 1; k++)
        for (int half = 0; half < 2; half++) begin
          stream_align(2.5);
          stream_reset_pulse(30.0, 1'b0);
          stream_settle();
          stream_access_request = 1'b1;
          do begin
            @(negedge clk_ring);
            #0.1;
          end while (stream_access_request || ring_cycle < stream_access_cycle + (k < 1 ? 1 : k));
          #(2.4 + 5.0 * half);
          stream_reset_pulse(30.0 + 10.0 * half, 1'b0);
          if (stream_access_answered)
            answered++;
          else
            cut++;
          stream_settle();
        end
      $display("ring_stream: access to %h answered after %0d ring cycles undisturbed; around its response %0d answered, %0d lost to the reset",
               addresses[r], delay, answered, cut);
      if (answered == 0 || cut == 0)
        fail($sformatf("the resets around the response to %h did not both keep and lose it", addresses[r]));
    end

    // drain and stop
    stream_drive = 1'b0;
    repeat (12) @(negedge clk_ring);
    foreach (stream_expect[i])
      if (!stream_expect[i].optional)
        fail($sformatf("packet %h %h sent in ring cycle %0d never left", stream_expect[i].header, stream_expect[i].data,
                       stream_expect[i].cycle));
    stream_on = 1'b0;

    $display("ring_stream: %0d packets sent, %0d forwarded, %0d lost to a reset; %0d responses, %0d accesses lost to a reset, %0d accesses in the first cycle after a reset",
             stream_sent, stream_passed, stream_lost, stream_answered, stream_cut, stream_first_cycle);
    for (int e = 0; e < 2; e++)
      for (int w = 0; w < 2; w++) begin
        string direction;
        direction = e ? "rising" : "falling";
        $display("ring_stream: resets %s after a %s word was sampled, by quarter of the ring period after it: %0d %0d %0d %0d",
                 direction, word_name(w),
                 stream_phases[e][w][0], stream_phases[e][w][1], stream_phases[e][w][2], stream_phases[e][w][3]);
        for (int q = 0; q < 4; q++)
          if (stream_phases[e][w][q] == 0)
            fail($sformatf("no ring reset %s in quarter %0d after a %s word", e ? "rose" : "fell", q, word_name(w)));
      end
    if (stream_first_cycle < 10)
      fail($sformatf("only %0d accesses in the first ring cycle after a reset", stream_first_cycle));
    if (stream_lost == 0)
      fail("no packet was lost to a reset");

    // the idle ring after the stream
    reg_expect(8'h00, ID_VALUE);
    reg_expect(8'h10, 32'h0);
  endtask

  task automatic test_random();
    int phase_cycles;
    ring_forward_on = 1'b1;
    pool_sets = (seed % 2 == 0) ? 4 : 8;
    pool_tags = WAYS + 3 + seed % 3;
    for (int phase = 0; phase < 6; phase++) begin
      rsp_rx.policy = (phase % 3 == 0) ? POLICY_AT_ONCE : POLICY_RANDOM;
      rsp_rx.percent = 20 + rnd_range(80);
      binv_rx.policy = (phase % 2 == 0) ? POLICY_RANDOM : POLICY_AT_ONCE;
      binv_rx.percent = 10 + rnd_range(90);
      if (phase == 3) begin
        rsp_rx.capacity = 3;
        binv_rx.capacity = 2;
      end
      gen_req_percent = 40 + rnd_range(60);
      gen_ntc_percent = 5 + rnd_range(25);
      gen_bad_notice_percent = rnd_range(30);
      wide_addresses = (phase == 5);
      phase_cycles = 700;
      random_traffic(phase_cycles);
      if (phase == 3)
        fork
          begin
            bit [31:0] d;
            bit [1:0] s;
            reg_read(8'h00, d, s);
          end
        join_none
      wait_quiet(40000);
      rsp_rx.capacity = 31;
      binv_rx.capacity = 31;
      check_registers();
      if (phase == 2)
        clear_counters();
    end
    ring_forward_on = 1'b0;
    $display("random: %0d requests, %0d notices, %0d evictions, %0d invalidates, at most %0d fillings of a set",
             sent_requests, sent_notices, model.evictions, binv_seen, model.most_fillings);
    if (model.evictions < 10)
      fail($sformatf("random traffic made only %0d evictions", model.evictions));
  endtask

  task automatic test_workload();
    longint start_cycle;
    rsp_rx.policy = POLICY_AT_ONCE;
    binv_rx.policy = POLICY_AT_ONCE;
    wide_addresses = 1'b1;
    gen_req_percent = 100;
    gen_ntc_percent = 100;
    gen_bad_notice_percent = 0;
    order_ok = 1'b0;
    generate_on = 1'b1;
    cycles(300);
    window_start = cycle + 1;
    window_end = window_start + 4000;
    cycles(4002);
    generate_on = 1'b0;
    $display("FIGURE throughput_permille %0d", window_accepted * 1000 / (window_end - window_start));
    $display("workload: %0d requests, %0d notices, %0d stale, %0d zero, %0d cycles with a credit and nothing offered",
             sent_requests, sent_notices, model.stale_count, model.zero_count, offer_gaps);
    if (offer_gaps != 0)
      fail("the workload did not offer a transfer on every channel with a credit");
    wait_quiet();
    check_registers();
  endtask

  task automatic test_latency();
    bit [15:0] h;
    for (int i = 0; i < 40; i++) begin
      h = push_req(6'(i), address(i % 4, i, 9 + i % 3, i % 8));
      wait_response(h);
      cycles(25);
      if (i % 5 == 4) begin
        push_ntc(6'(i), address(i % 4, i, 9 + i % 3, i % 8));
        cycles(25);
      end
    end
    wait_quiet();
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > 10)
      fail($sformatf("idle latency %0d cycles", max_latency));
    check_registers();
  endtask

  // Evictions in every set of every bank, with the sets' pLRU rows made to
  // differ by hits before each eviction
  function automatic int sweep_tag(int round, int set_key);
    return 16'h5A00 + 37 * round + (set_key % 5);
  endfunction

  task automatic sweep_hits(int count);
    region_key_t candidates[$];
    for (int k = 0; k < count; k++)
      for (int i = 0; i < 4 * SETS; i++) begin
        candidates.delete();
        for (int round = 0; round < WAYS + 4; round++)
          if (model.tracked(region_of(i % 4, i / 4, sweep_tag(round, i))))
            candidates.push_back(region_of(i % 4, i / 4, sweep_tag(round, i)));
        if (candidates.size() != 0) begin
          region_key_t region;
          region = candidates[rnd_range(candidates.size())];
          void'(push_req(6'(rnd()), {region, NODE, 3'(first_line(model.state(region).counts)), 6'(rnd())}));
        end
      end
  endtask

  task automatic sweep_allocate(int round);
    for (int i = 0; i < 4 * SETS; i++)
      void'(push_req(6'(rnd()), address(i % 4, i / 4, sweep_tag(round, i), round % 8)));
  endtask

  task automatic test_sweep();
    longint evictions_before;
    rsp_rx.policy = POLICY_AT_ONCE;
    binv_rx.policy = POLICY_AT_ONCE;

    // fill every way, then stir the rows
    for (int round = 0; round < WAYS; round++)
      sweep_allocate(round);
    wait_quiet(40000);
    sweep_hits(2);

    // first eviction in every set
    evictions_before = model.victims_checked;
    sweep_allocate(WAYS);
    wait_quiet(40000);
    if (model.victims_checked - evictions_before != 4 * SETS)
      fail($sformatf("%0d victims checked in the first sweep", model.victims_checked - evictions_before));

    // second eviction after one more hit in every set
    evictions_before = model.victims_checked;
    sweep_hits(1);
    sweep_allocate(WAYS + 1);
    wait_quiet(40000);
    if (model.victims_checked - evictions_before != 4 * SETS)
      fail($sformatf("%0d victims checked in the second sweep", model.victims_checked - evictions_before));

    // two misses in every set back to back: the second waits on the set's
    // pending bit until the first one's victim has left
    evictions_before = model.victims_checked;
    for (int i = 0; i < 4 * SETS; i++) begin
      void'(push_req(6'(rnd()), address(i % 4, i / 4, sweep_tag(WAYS + 2, i), 0)));
      void'(push_req(6'(rnd()), address(i % 4, i / 4, sweep_tag(WAYS + 3, i), 1)));
    end
    wait_quiet(40000);
    if (model.victims_checked - evictions_before != 2 * 4 * SETS)
      fail($sformatf("%0d victims checked in the paired sweep", model.victims_checked - evictions_before));
    check_registers();
  endtask

  // Main sequence
  initial begin : main
    real core_length;
    real ring_length;
    #0;
    // From power-up the ring reset needs four ring periods, two more than the
    // node's synchronizer, whose start state is unknown
    if ($test$plusargs("min_start")) begin
      core_length = 40.0;
      ring_length = 40.0;
    end else begin
      core_length = 100.0;
      ring_length = 50.0;
    end
    if (test_name == "reset_min") begin
      core_length = 40.0;
      ring_length = 40.0;
    end
    // invalidate credits withheld from the start
    if (test_name == "races")
      binv_rx.policy = POLICY_NEED;
    if (test_name == "store")
      binv_rx.policy = POLICY_HOLD;
    power_up(core_length, ring_length);
    case (test_name)
      "basic":     test_basic();
      "region":    test_region();
      "races":     test_races();
      "store":     test_store();
      "ecc":       test_ecc();
      "reset_mid": test_reset_mid();
      "reset_min": begin
        test_reset_min();
        // the stream starts on an idle ring with every forwarded packet out
        while (ring_tx.size() != 0 || access_open)
          @(negedge clk_ring);
        repeat (8) @(negedge clk_ring);
        foreach (fwd_expect[i])
          if (!fwd_expect[i].optional)
            fail($sformatf("forwarded ring packet %h %h never came out", fwd_expect[i].header, fwd_expect[i].data));
        fwd_expect.delete();
        test_ring_stream();
      end
      "ring_stream": test_ring_stream();
      "random":    test_random();
      "workload":  test_workload();
      "latency":   test_latency();
      "sweep":     test_sweep();
      default:     fail($sformatf("no test %s", test_name));
    endcase
    wait_quiet();
    cycles(50);
    errors += model.errors;
    if (fwd_expect.size() != 0 && !fwd_expect[0].optional)
      fail($sformatf("%0d forwarded ring packets never came out", fwd_expect.size()));
    $display("%s: %0d core cycles, %0d requests, %0d notices, %0d responses, %0d invalidates, %0d victims checked, %0d ring packets forwarded",
             test_name, cycle, sent_requests, sent_notices, rsp_seen, binv_seen, model.victims_checked, ring_forwarded);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(80_000.0);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
