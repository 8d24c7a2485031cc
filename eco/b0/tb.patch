--- a/sf_ref_pkg.sv
+++ b/sf_ref_pkg.sv
@@ -142,6 +142,7 @@
     longint      now;
     int unsigned stale_count;
     int unsigned zero_count;
+    bit [3:0]    saturated;
     longint      requests_done;
     int unsigned binv_count;
     int unsigned evictions;
@@ -177,6 +178,7 @@
       draining = 1'b0;
       stale_count = 0;
       zero_count = 0;
+      saturated = '0;
     endfunction
 
     function void fail(string text);
@@ -295,6 +297,8 @@
         entry.presence[cluster] = 1'b1;
         if (count_of(entry.counts, op.line) != 15)
           entry.counts[4*op.line +: 4] = count_of(entry.counts, op.line) + 1;
+        if (count_of(entry.counts, op.line) == 15)
+          saturated[bank_of(op.region)] = 1'b1;
         regions[op.region] = entry;
       end else begin
         outstanding[op.hdr].vector = '0;
@@ -388,10 +392,10 @@
         dispatch(ops[i]);
     endfunction
 
+    // Every transfer to the victim region after the first waited behind the
+    // region's older entries, notices too, so they replay in arrival order.
     function void finish_drain();
       op_t ops[$];
-      op_t notices[$];
-      op_t requests[$];
       draining = 1'b0;
       bank_victims[bank_of(drain_region)]--;
       bank_drained[bank_of(drain_region)]++;
@@ -400,14 +404,7 @@
         deferred[drain_region].delete();
       end
       foreach (ops[i])
-        if (ops[i].notice)
-          notices.push_back(ops[i]);
-        else
-          requests.push_back(ops[i]);
-      foreach (notices[i])
-        dispatch(notices[i]);
-      foreach (requests[i])
-        dispatch(requests[i]);
+        dispatch(ops[i]);
       if (set_debt(set_of(drain_region)) == 0)
         redispatch_set(set_of(drain_region));
     endfunction
--- a/sf_slice_tb.sv
+++ b/sf_slice_tb.sv
@@ -193,6 +193,7 @@
     logic [47:0] address;
     bit          ordered;
     bit          gate;
+    longint      at;
   } flit_t;
 
   // A request can be held back until a marked notice has been sent
@@ -243,23 +244,26 @@
     return hdr;
   endfunction
 
-  function automatic bit [15:0] push_req(bit [5:0] cluster, logic [47:0] pa);
+  // A flit waits in its queue until core cycle "at"
+  function automatic bit [15:0] push_req(bit [5:0] cluster, logic [47:0] pa, longint at = 0);
     flit_t f;
     f.hdr = new_header(cluster);
     f.address = pa;
     f.ordered = order_ok;
     f.gate = 1'b0;
+    f.at = at;
     send_cycle[f.hdr] = -1;
     req_queue.push_back(f);
     return f.hdr;
   endfunction
 
-  function automatic void push_ntc(bit [5:0] cluster, logic [47:0] pa);
+  function automatic void push_ntc(bit [5:0] cluster, logic [47:0] pa, longint at = 0);
     flit_t f;
     f.hdr = {10'(rnd()), cluster};
     f.address = pa;
     f.ordered = 1'b0;
     f.gate = 1'b0;
+    f.at = at;
     ntc_queue.push_back(f);
   endfunction
 
@@ -309,6 +313,7 @@
       f.address = pa;
       f.ordered = order_ok;
       f.gate = 1'b0;
+      f.at = 0;
       return 1'b1;
     end
     return 1'b0;
@@ -344,10 +349,15 @@
       if (model.region_busy(region) || model.set_debt(set_key) != 0 ||
           (model.draining && set_of(model.drain_region) == set_key))
         continue;
+      // Spread addresses keep clear of a notice still in flight, which would
+      // hold this one behind it.
+      if (wide_addresses && model.region_last_notice.exists(region) && model.now - model.region_last_notice[region] < 24)
+        continue;
       f.hdr = {10'(rnd()), cluster};
       f.address = {region, NODE, 3'(line), 6'(rnd())};
       f.ordered = 1'b0;
       f.gate = 1'b0;
+      f.at = 0;
       return 1'b1;
     end
     return 1'b0;
@@ -377,6 +387,7 @@
   longint last_binv_cycle = -1;
   longint binv_seen = 0;
   longint rsp_seen = 0;
+  bit [63:0] rsp_vector_seen[bit [15:0]];
 
   function automatic void receive(ref receiver_t rx, input string name);
     if (rx.given <= 0)
@@ -534,6 +545,7 @@
           send_cycle.delete(east_rsp_hdr);
         end
         model.response(east_rsp_hdr, east_rsp_flit);
+        rsp_vector_seen[east_rsp_hdr] = east_rsp_flit;
         rsp_seen++;
         last_rsp_cycle = cycle;
       end
@@ -565,8 +577,10 @@
     if (west_link && ntc_credits > 0) begin
       have = 1'b0;
       if (ntc_queue.size() != 0) begin
-        f = ntc_queue.pop_front();
-        have = 1'b1;
+        if (ntc_queue[0].at <= cycle) begin
+          f = ntc_queue.pop_front();
+          have = 1'b1;
+        end
       end else if (generate_on && rnd_range(100) < gen_ntc_percent)
         have = gen_notice(f);
       if (!have && generate_on && cycle >= window_start && cycle < window_end)
@@ -588,8 +602,10 @@
         !(req_gate_armed && (gate_cycle < 0 || cycle < gate_cycle + req_gate_offset))) begin
       have = 1'b0;
       if (req_queue.size() != 0) begin
-        f = req_queue.pop_front();
-        have = 1'b1;
+        if (req_queue[0].at <= cycle) begin
+          f = req_queue.pop_front();
+          have = 1'b1;
+        end
       end else if (generate_on && rnd_range(100) < gen_req_percent)
         have = gen_request(f);
       if (!have && generate_on && cycle >= window_start && cycle < window_end)
@@ -624,6 +640,7 @@
     req_queue.delete();
     ntc_queue.delete();
     send_cycle.delete();
+    rsp_vector_seen.delete();
     req_credits = 0;
     ntc_credits = 0;
     rsp_rx.given = 0;
@@ -877,6 +894,7 @@
     value = '0;
     value[0] = 1'b1;
     value[1] = model.victims_in_store() != 0 || model.draining;
+    value[2] = |model.saturated;
     value[3] = hard_seen;
     return value;
   endfunction
@@ -1347,8 +1365,11 @@
       push_ntc(6'(holder), address(0, 20, victim, 3));
       h = push_req(6'd47, address(0, 20, victim, 3));
       wait_quiet();
+      // Both notices waited behind the parked request of cluster 45 in
+      // arrival order. The holder's is stale once that request has allocated
+      // the region again, and cluster 45's takes back one of its counts.
       entry = model.state(region_of(0, 20, victim));
-      if (!entry.tracked || entry.presence != ((64'd1 << 45) | (64'd1 << 46) | (64'd1 << 47)) || count_of(entry.counts, 3) != 3)
+      if (!entry.tracked || entry.presence != ((64'd1 << 45) | (64'd1 << 46) | (64'd1 << 47)) || count_of(entry.counts, 3) != 2)
         fail($sformatf("re-allocated victim state %h %h", entry.presence, entry.counts));
     end
     binv_rx.policy = POLICY_NEED;
@@ -1395,6 +1416,110 @@
     wait_quiet();
     rsp_rx.policy = POLICY_AT_ONCE;
     check_registers();
+
+    test_notice_hold();
+  endtask
+
+  // A notice that meets an in-flight request to its region waits behind it.
+  // Request R of cluster 1 for line 2 of a new region waits on a pending set
+  // or a store credit, the notice of cluster 1 for line 2 follows, and a
+  // request of cluster 2 for line 6 comes behind both. Held, the notice
+  // empties the region that R allocated, so the last request allocates it
+  // again and gets a zero vector. A notice that went ahead of R would be
+  // stale and leave cluster 1 present.
+  //   kind 0  the notice is at its channel head in the cycle R is taken
+  //   kind 1  it is searched in the cycle after R is taken
+  //   kind 2  two cycles after
+  //   kind 3  it arrives once R is parked
+  function automatic string notice_kind(int kind);
+    case (kind)
+      0: return "same cycle";
+      1: return "cycle after";
+      2: return "two cycles after";
+      default: return "parked";
+    endcase
+  endfunction
+
+  task automatic send_notice_case(int bank, int set, int tag, int kind, output bit [15:0] first, output bit [15:0] last);
+    longint base;
+    bit [15:0] h;
+    int offset;
+    base = cycle + 8;
+    if (kind == 0) begin
+      // A lone request first, so the next turn is a notice's: an unrelated
+      // notice at the head beside R goes first, and R is taken in the next
+      // cycle while our notice is at its head.
+      h = push_req(6'd3, address(1, 100 + set % 16, 9700 + tag, 0), base);
+      first = push_req(6'd1, address(bank, set, tag, 2), base + 4);
+      push_ntc(6'd4, address(1, 116 + set % 16, 9800 + tag, 0), base + 4);
+      push_ntc(6'd1, address(bank, set, tag, 2), base + 5);
+      last = push_req(6'd2, address(bank, set, tag, 6), base + 6);
+      return;
+    end
+    offset = (kind == 3) ? 40 : kind;
+    first = push_req(6'd1, address(bank, set, tag, 2), base);
+    push_ntc(6'd1, address(bank, set, tag, 2), base + offset);
+    last = push_req(6'd2, address(bank, set, tag, 6), base + offset + 1);
+  endtask
+
+  task automatic check_notice_case(int bank, int set, int tag, int kind, bit [15:0] last, string wait_on);
+    region_t entry;
+    if (!rsp_vector_seen.exists(last))
+      fail($sformatf("no response to the request behind the notice (%s, %s)", wait_on, notice_kind(kind)));
+    else if (rsp_vector_seen[last] != 64'h0)
+      fail($sformatf("request behind a notice saw presence %h: the notice went ahead of the request it met (%s, %s)",
+                     rsp_vector_seen[last], wait_on, notice_kind(kind)));
+    entry = model.state(region_of(bank, set, tag));
+    if (!entry.tracked || entry.presence != 64'd1 << 2 || entry.counts != 32'd1 << (4 * 6))
+      fail($sformatf("model state %h %h after the held notice (%s, %s)", entry.presence, entry.counts, wait_on, notice_kind(kind)));
+  endtask
+
+  task automatic test_notice_hold();
+    bit [15:0] h;
+    bit [15:0] first[4];
+    bit [15:0] last[4];
+    bit [15:0] victims[$];
+
+    // a pending set: bank 3, a full set whose victim's invalidates are held
+    for (int kind = 0; kind < 4; kind++) begin
+      fill_set(3, 40 + kind, 500, WAYS, 8);
+      wait_quiet();
+      binv_rx.policy = POLICY_HOLD;
+      h = push_req(6'd20, address(3, 40 + kind, 590, 0));
+      wait_response(h);
+      cycles(20);
+      send_notice_case(3, 40 + kind, 600, kind, first[kind], last[kind]);
+      cycles(100);
+      if (!model.outstanding.exists(first[kind]))
+        fail($sformatf("request %h finished with its set pending (%s)", first[kind], notice_kind(kind)));
+      binv_rx.policy = POLICY_NEED;
+      wait_quiet();
+      check_notice_case(3, 40 + kind, 600, kind, last[kind], "pending set");
+    end
+    check_registers();
+
+    // a store credit: bank 2 with every store credit in use, then a miss in
+    // each of four more full sets
+    for (int s = 0; s < STORE_CREDITS + 4; s++)
+      fill_set(2, s, 1500, WAYS, 16);
+    wait_quiet();
+    binv_rx.policy = POLICY_HOLD;
+    for (int s = 0; s < STORE_CREDITS; s++)
+      victims.push_back(push_req(6'(s), address(2, s, 1600, 0)));
+    foreach (victims[i])
+      wait_response(victims[i], 1500);
+    for (int kind = 0; kind < 4; kind++) begin
+      send_notice_case(2, STORE_CREDITS + kind, 1700, kind, first[kind], last[kind]);
+      cycles(80);
+    end
+    foreach (first[kind])
+      if (!model.outstanding.exists(first[kind]))
+        fail($sformatf("request %h finished with every store credit in use (%s)", first[kind], notice_kind(kind)));
+    binv_rx.policy = POLICY_NEED;
+    wait_quiet(40000);
+    for (int kind = 0; kind < 4; kind++)
+      check_notice_case(2, STORE_CREDITS + kind, 1700, kind, last[kind], "store credit");
+    check_registers();
   endtask
 
   // Spend the invalidate credits that the slice holds on one-line victims
@@ -1887,6 +2012,65 @@
     reg_expect(8'h10, 32'h0);
     check_registers();
     ring_forward_on = 1'b0;
+
+    test_saturation();
+  endtask
+
+  // STATUS bit 2 ORs the banks' sticky saturation flags. One bank at a time,
+  // after a core reset: fourteen requests for one line leave its count at 14
+  // and the bit clear, and the fifteenth saturates it. The bit then holds
+  // through more traffic and a ring reset, and the next core reset clears it.
+  task automatic read_saturated(output bit saturated);
+    bit [31:0] data;
+    bit [1:0] status;
+    reg_read(8'h02, data, status);
+    if (status != 0)
+      fail($sformatf("read of STATUS: status %0d", status));
+    saturated = data[2];
+  endtask
+
+  task automatic test_saturation();
+    bit [15:0] h;
+    bit saturated;
+    for (int b = 0; b <= 4; b++) begin
+      core_reset_pulse(40.0);
+      wait_link();
+      read_saturated(saturated);
+      if (saturated)
+        fail($sformatf("STATUS bit 2 still set after the core reset (bank %0d saturated before)", b - 1));
+      check_registers();
+      if (b == 4)
+        break;
+
+      for (int i = 0; i < 14; i++)
+        h = push_req(6'(i), address(b, 33 + b, 4000 + b, 4));
+      wait_quiet();
+      read_saturated(saturated);
+      if (saturated)
+        fail($sformatf("STATUS bit 2 set with a count of bank %0d at 14", b));
+      h = push_req(6'd14, address(b, 33 + b, 4000 + b, 4));
+      wait_quiet();
+      read_saturated(saturated);
+      if (!saturated)
+        fail($sformatf("saturation in bank %0d left STATUS bit 2 clear", b));
+      check_registers();
+
+      // notices on the sticky count, then random traffic
+      for (int i = 0; i < 4; i++)
+        push_ntc(6'(i), address(b, 33 + b, 4000 + b, 4));
+      random_traffic(300);
+      wait_quiet();
+      read_saturated(saturated);
+      if (!saturated)
+        fail($sformatf("STATUS bit 2 of bank %0d cleared by traffic", b));
+      check_registers();
+
+      ring_reset_pulse(30.0);
+      read_saturated(saturated);
+      if (!saturated)
+        fail($sformatf("STATUS bit 2 of bank %0d cleared by a ring reset", b));
+      check_registers();
+    end
   endtask
 
   task automatic test_reset_min();
