--- a/sf_bank.sv
+++ b/sf_bank.sv
@@ -582,8 +582,8 @@
   // respin hook
   // A count reaches 15 only by a request hit, which writes its entry back, so
   // a saturated count shows in the written word of a write-back cycle that
-  // carries a completion. The net is kept and unread, so that the respin's
-  // sticky flag needs only a spare flop and a gate or two.
+  // carries a completion. The net is kept through synthesis, so that the
+  // flag below is a spare flop and a gate or two on the routed A0 bank.
   logic [LINES-1:0] line_saturated;
   (* keep *) logic count_saturating;
 
@@ -593,10 +593,18 @@
 
   assign count_saturating = writeback_valid && cpl_valid && |line_saturated;
 
-  // Scan chains are stitched after synthesis and the spares are unused in
-  // this revision.
+  // saturation flag
+  logic saturated;
+
+  always_ff @(posedge clk_core)
+    if (!rst_n)
+      saturated <= 1'b0;
+    else if (count_saturating)
+      saturated <= 1'b1;
+
+  // Scan chains are stitched after synthesis.
   assign scan_out = '0;
-  assign spare_out = '0;
+  assign spare_out = {1'b0, saturated};
 
   // assertions
   logic checks_on;
--- a/sf_inflight.sv
+++ b/sf_inflight.sv
@@ -1,9 +1,9 @@
 // In-flight region table of sixteen entries, each holding one transfer until
 // its bank completes it. Both channel heads are searched against every entry,
 // and the head that is taken writes its entry in the same cycle, so the next
-// search sees it. Requests wait behind any live entry of their region, notices
-// only behind one that waits on a pending set, and the banks' completion
-// stream releases waiters for replay, notices first and oldest first.
+// search sees it. Requests and notices wait behind every live entry of their
+// region, and the banks' completion stream releases waiters for replay,
+// notices first and oldest first.
 module sf_inflight
   import sf_pkg::*;
 (
@@ -192,18 +192,18 @@
   (* keep *) logic take_wait;
 
   assign req_wait = |req_match;
-  assign ntc_wait = |(ntc_match & wait_pend & ~pend_woken);
 
   // respin hooks
-  // These nets and the head choice's waits are kept through synthesis, and
-  // ntc_any_match is unread, so that the respin can hold a notice behind any
-  // live entry of its region by rewiring them and a few spare gates.
+  // These nets and the head choice's waits are kept through synthesis, so
+  // that the routed A0 table reaches this logic by rewiring them and a few
+  // spare gates.
   (* keep *) logic ntc_any_match;
   (* keep *) logic [ENTRIES-1:0] dep_source;
   (* keep *) logic wait_dep_take;
   (* keep *) logic wait_pend_take;
 
   assign ntc_any_match = |ntc_match;
+  assign ntc_wait = ntc_any_match;
 
   // A head that must wait only needs an entry, and one that goes on needs
   // its bank's input credit and, for a request, an egress slot.
@@ -223,9 +223,9 @@
   assign take_req = ~replay_go & req_eligible & ~take_ntc;
   assign take = take_req | take_ntc;
   assign take_wait = take_ntc ? ntc_wait : req_wait;
-  assign dep_source = take_req ? req_match : '0;
-  assign wait_dep_take = take_wait & take_req;
-  assign wait_pend_take = take_wait & take_ntc;
+  assign dep_source = take_req ? req_match : ntc_match;
+  assign wait_dep_take = take_wait;
+  assign wait_pend_take = 1'b0;
 
   assign req_pop = take_req;
   assign ntc_pop = take_ntc;
