diff -ruN a/model/stlb_model.sv b/model/stlb_model.sv
--- a/model/stlb_model.sv	2026-12-23 05:30:03.865402419 +0000
+++ b/model/stlb_model.sv	2026-12-23 06:41:45.869468573 +0000
@@ -39,7 +39,7 @@
   localparam logic [11:0] REG_COUNTER_BASE = 12'h040;
   localparam logic [11:0] REG_KEY_BASE = 12'h400;
   localparam logic [31:0] BLOCK_ID = 32'h5374_4C42;
-  localparam logic [31:0] IDCODE = 32'h1571_B001;
+  localparam logic [31:0] IDCODE = 32'h2571_B001;
 
   // Expected outcome of one lookup
   typedef enum int {
@@ -206,6 +206,7 @@
       1: return e.vmid == vmid && covers(e.size, e.vpn, vpn);
       2: return e.vmid == vmid && e.asid == asid && !e.global_page;
       3: return e.vmid == vmid;
+      5: return e.vmid == vmid && !e.global_page;
       default: return 1'b1;
     endcase
   endfunction
@@ -232,6 +233,7 @@
     bit           trace;
     longint       settle_until;
     bit           invalidation_open;
+    bit           scan_dropped_parity;
 
     walk_t        walks [TAGS];
     request_t     requests [IDS];
@@ -269,6 +271,7 @@
       exact = 1'b1;
       settle_until = 0;
       invalidation_open = 1'b0;
+      scan_dropped_parity = 1'b0;
       unsent_at_invalidation.delete();
       for (int t = 0; t < TAGS; t++) begin
         walks[t] = '{default: 0};
@@ -414,6 +417,10 @@
           end
         end
       end
+      // A lookup during the scan may reach a parity-failed entry first and count it
+      if (invalidation_open && scan_dropped_parity) begin
+        counter_known[CNT_PARITY_ERRORS] = 1'b0;
+      end
       outcome = EXPECT_EITHER;
       if (exact) begin
         result = probe(key, 1'b1);
@@ -612,7 +619,8 @@
     function int invalidate(int kind, logic [35:0] vpn, logic [15:0] asid, logic [7:0] vmid);
       int removed;
       removed = 0;
-      if (kind > 4) begin
+      scan_dropped_parity = 1'b0;
+      if (kind > 5) begin
         kind = 4;
       end
 
@@ -638,9 +646,12 @@
           if (!e.valid) begin
             continue;
           end
+          // A scan writes a parity-failed entry invalid without counting it
           if (!parity_ok(e)) begin
             if (kind >= 2) begin
-              lose_exactness("a scan met a parity error");
+              array[w][s].valid = 1'b0;
+              refreshed[w][s] = 1'b0;
+              scan_dropped_parity = 1'b1;
             end
             continue;
           end
diff -ruN a/tb/stlb_tb.sv b/tb/stlb_tb.sv
--- a/tb/stlb_tb.sv	2026-12-23 05:30:03.872868985 +0000
+++ b/tb/stlb_tb.sv	2026-12-23 05:49:51.480474431 +0000
@@ -184,6 +184,9 @@
   longint walk_count [page_key_t];
   longint fills_bad_seen = 0;
   longint misses_seen = 0;
+  longint fill_accepted_cycle = -1;
+  longint accept_cycles [$];
+  bit     accept_recording = 1'b0;
 
   // FAILURE REPORT
   function automatic void fail(string message);
@@ -534,6 +537,9 @@
                    outcome.name());
         end
         requested[key] = key;
+        if (accept_recording) begin
+          accept_cycles.push_back(cycle);
+        end
         accepted_total++;
         measure_accept();
         l1_fired = 1'b1;
@@ -587,6 +593,7 @@
         if (kind == FILL_BAD) begin
           fills_bad_seen++;
         end
+        fill_accepted_cycle = cycle;
         fill_fired = 1'b1;
       end
 
@@ -604,11 +611,18 @@
         model.settle_until = (model.settle_until > cycle + 4) ? model.settle_until : cycle + 4;
         acks_seen++;
         last_ack_cycle = cycle;
+        if (trace) begin
+          $display("%0d ack", cycle);
+        end
       end
       if (ptw_inv_valid && ptw_inv_ready) begin
         inv_number++;
         inv_outstanding = 1'b1;
         inv_accepted_cycle = cycle;
+        if (trace) begin
+          $display("%0d invalidation kind %0d page %h asid %h vmid %h", cycle, ptw_inv_kind, ptw_inv_vpn, ptw_inv_asid,
+                   ptw_inv_vmid);
+        end
         pages.invalidation_accepted(inv_number, int'(ptw_inv_kind), ptw_inv_vpn, ptw_inv_asid, ptw_inv_vmid, cycle);
         model.accept_invalidation(cycle);
         void'(model.invalidate(int'(ptw_inv_kind), ptw_inv_vpn, ptw_inv_asid, ptw_inv_vmid));
diff -ruN a/tb/stlb_tb_tests.svh b/tb/stlb_tb_tests.svh
--- a/tb/stlb_tb_tests.svh	2026-12-23 05:30:03.872868985 +0000
+++ b/tb/stlb_tb_tests.svh	2026-12-23 06:11:28.454421724 +0000
@@ -281,11 +281,85 @@
     check_idcode();
     wait_settled();
     lookup_all(hot);
+
+    kind5_after_core_reset();
+  endtask
+
+  // Kind 5 and a lookup presented during a core reset are taken at the first edges at which their ports open
+  task automatic kind5_after_core_reset();
+    page_key_t all [$];
+    page_key_t kept [$];
+    longint acks_before;
+    longint inv_open;
+    longint l1_open;
+
+    kind5_pages(8'd30, 8'd31);
+    all = {guest_private, guest_global, other_guest};
+    kept = {guest_global, other_guest};
+    lookup_all(all);
+
+    @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    model.reset();
+    requested.delete();
+    l1_queue.delete();
+    walker_due.delete();
+    walker_held.delete();
+    inv_outstanding = 1'b0;
+    idle(3);
+    fill_presenting = 1'b0;
+    ptw_fill_valid = 1'b0;
+    acks_before = acks_seen;
+    send(guest_private[0]);
+    fork
+      invalidate(5, 36'h0, 16'h0, 8'd30, 1'b0);
+    join_none
+    idle(10);
+    accept_cycles.delete();
+    accept_recording = 1'b1;
+    @(negedge clk);
+    rst_n = 1'b1;
+    core_release_cycle = cycle;
+    inv_open = -1;
+    l1_open = -1;
+    while (inv_open < 0 || l1_open < 0 || accept_cycles.size() == 0 || acks_seen == acks_before) begin
+      @(negedge clk);
+      if (inv_open < 0 && ptw_inv_ready) begin
+        inv_open = cycle + 1;
+      end
+      if (l1_open < 0 && l1_req_ready) begin
+        l1_open = cycle + 1;
+      end
+      if (cycle > core_release_cycle + 3000) begin
+        fail("kind 5 and a lookup presented during a core reset were not taken and acked within 3,000 cycles");
+      end
+    end
+    accept_recording = 1'b0;
+    if (inv_accepted_cycle != inv_open || accept_cycles[0] != l1_open) begin
+      fail($sformatf("after the core reset kind 5 was taken at cycle %0d and the lookup at %0d, but the ports opened at %0d and %0d",
+                     inv_accepted_cycle, accept_cycles[0], inv_open, l1_open));
+    end
+    write_register(REG_EPOCH, 32'h0);
+    wait_settled();
+
+    // The block then handles kind 5 as before the reset
+    lookup_all(all);
+    lookup_all(all);
+    foreach (guest_private[k]) begin
+      remap(guest_private[k]);
+    end
+    invalidate(5, 36'h0, 16'h0, 8'd30);
+    expect_model(guest_private, kept, "kind 5 after a core reset");
+    judge_removal(guest_private, kept, "kind 5 after a core reset");
   endtask
 
   // INVALIDATIONS
   task automatic test_invalidations();
     page_key_t set [$];
+    page_key_t removed [$];
+    page_key_t kept [$];
+    page_key_t none [$];
     page_key_t vmid_one [$];
     page_key_t a_pages [$];
     page_key_t b_pages [$];
@@ -364,10 +438,27 @@
     lookup_all(set);
     lookup_all(set);
 
-    // Kind 4, and the codes that act as 4
-    for (int kind = 4; kind < 8; kind++) begin
-      invalidate(kind, 36'h0, 16'h0, 8'h0);
-      lookup_all(set);
+    // Kind 4, kind 5 for VMID 1, and the codes that act as 4 with the same VMID, ASID and VA
+    invalidate(4, 36'h0, 16'h0, 8'h0);
+    lookup_all(set);
+    lookup_all(set);
+    removed.delete();
+    kept.delete();
+    foreach (set[k]) begin
+      if (set[k].vmid == 8'd1 && set[k] != g_first && set[k] != g_second) begin
+        removed.push_back(set[k]);
+      end else begin
+        kept.push_back(set[k]);
+      end
+    end
+    invalidate(5, g_first.vpn, 16'd10, 8'd1);
+    expect_model(removed, kept, "kind 5 for VMID 1");
+    judge_removal(removed, kept, "kind 5 for VMID 1");
+    lookup_all(set);
+    for (int kind = 6; kind < 8; kind++) begin
+      invalidate(kind, g_first.vpn, 16'd10, 8'd1);
+      expect_model(set, none, $sformatf("kind %0d", kind));
+      judge_removal(set, none, $sformatf("kind %0d", kind));
       lookup_all(set);
     end
 
@@ -427,6 +518,345 @@
     single(a_pages[2]);
     single(a_pages[3]);
     check_register(REG_ID);
+
+    // Kind 5 by VMID
+    kind5_sizes();
+    kind5_parity();
+    kind5_meets_fill(-1, 1'b0);
+    kind5_meets_fill(0, 1'b0);
+    kind5_meets_fill(1, 1'b0);
+    kind5_meets_fill(0, 1'b1);
+    kind5_stream();
+  endtask
+
+  // KIND 5
+  page_key_t guest_private [$];
+  page_key_t guest_global [$];
+  page_key_t other_guest [$];
+
+  function automatic longint walks_of(page_key_t key);
+    return walk_count.exists(key) ? walk_count[key] : 0;
+  endfunction
+
+  // New walker version of a page, so that its copy in the array dies at the next ack that covers it
+  function automatic void remap(page_key_t key);
+    translation_t current;
+    current = pages.walk(key);
+    void'(pages.map(key.vmid, key.asid, key.vpn, int'(current.size), current.global_page, 1'b0, cycle));
+  endfunction
+
+  // Pages of one VMID in every size with three ASIDs, its global pages, and pages of a second VMID
+  task automatic kind5_pages(logic [7:0] vmid, logic [7:0] other_vmid);
+    guest_private.delete();
+    guest_global.delete();
+    other_guest.delete();
+    for (int size = 0; size < 4; size++) begin
+      page_key_t shared;
+      for (int a = 0; a < 3; a++) begin
+        guest_private.push_back(mapped_page(vmid, 16'(40 + a), (size + a) % 4, size));
+      end
+      shared = mapped_page(vmid, 16'(40 + size % 3), (size + 1) % 4, size, 1'b1);
+      guest_global.push_back(shared);
+      guest_global.push_back(make_key(vmid, 16'(90 + size), shared.vpn));
+      other_guest.push_back(mapped_page(other_vmid, 16'd40, (size + 2) % 4, size));
+      other_guest.push_back(mapped_page(other_vmid, 16'd41, (size + 3) % 4, size, 1'b1));
+    end
+  endtask
+
+  // One key of each global page, because a second key could hit the copy that the first one's fill inserts
+  function automatic void first_keys(page_key_t keys [$], ref page_key_t chosen [$]);
+    for (int k = 0; k < keys.size(); k += 2) begin
+      chosen.push_back(keys[k]);
+    end
+  endfunction
+
+  // The model's array after an invalidation, against the table of kinds
+  task automatic expect_model(page_key_t removed [$], page_key_t kept [$], string what);
+    probe_result_t result;
+    if (!model.exact) begin
+      fail($sformatf("%s: the model's array is not exact, so the case cannot be judged", what));
+    end
+    foreach (removed[k]) begin
+      result = model.probe(removed[k], 1'b0);
+      if (result.hit) begin
+        fail($sformatf("%s: the model still holds page %h asid %h vmid %h", what, removed[k].vpn, removed[k].asid,
+                       removed[k].vmid));
+      end
+    end
+    foreach (kept[k]) begin
+      result = model.probe(kept[k], 1'b0);
+      if (!result.hit) begin
+        fail($sformatf("%s: the model lost page %h asid %h vmid %h", what, kept[k].vpn, kept[k].asid, kept[k].vmid));
+      end
+    end
+  endtask
+
+  // Lookups after an ack: every removed page walks again and no kept page does
+  task automatic judge_removal(page_key_t removed [$], page_key_t kept [$], string what);
+    longint walked [page_key_t];
+    page_key_t all [$];
+    foreach (removed[k]) begin
+      walked[removed[k]] = walks_of(removed[k]);
+    end
+    foreach (kept[k]) begin
+      walked[kept[k]] = walks_of(kept[k]);
+    end
+    all = {removed, kept};
+    lookup_all(all);
+    foreach (removed[k]) begin
+      if (walks_of(removed[k]) == walked[removed[k]]) begin
+        fail($sformatf("%s: page %h asid %h vmid %h hit after the ack, but the invalidation removes it", what,
+                       removed[k].vpn, removed[k].asid, removed[k].vmid));
+      end
+    end
+    foreach (kept[k]) begin
+      if (walks_of(kept[k]) != walked[kept[k]]) begin
+        fail($sformatf("%s: page %h asid %h vmid %h was walked again after the ack, but the invalidation keeps it",
+                       what, kept[k].vpn, kept[k].asid, kept[k].vmid));
+      end
+    end
+  endtask
+
+  // Every size and ASID of one VMID, with its global pages and a second VMID that stay
+  task automatic kind5_sizes();
+    page_key_t all [$];
+    page_key_t kept [$];
+    page_key_t removed [$];
+    kind5_pages(8'd30, 8'd31);
+    all = {guest_private, guest_global, other_guest};
+    kept = {guest_global, other_guest};
+    lookup_all(all);
+    lookup_all(all);
+
+    // The VA lies in a kept global page and the ASID is one of the removed ones, and kind 5 ignores both
+    foreach (guest_private[k]) begin
+      remap(guest_private[k]);
+    end
+    invalidate(5, guest_global[0].vpn, 16'd40, 8'd30);
+    expect_model(guest_private, kept, "kind 5");
+    judge_removal(guest_private, kept, "kind 5");
+    lookup_all(all);
+
+    // Kind 3 for the same VMID still removes its global pages
+    removed = guest_private;
+    first_keys(guest_global, removed);
+    invalidate(3, 36'h0, 16'd40, 8'd30);
+    expect_model(removed, other_guest, "kind 3 after kind 5");
+    judge_removal(removed, other_guest, "kind 3 after kind 5");
+    lookup_all(all);
+  endtask
+
+  // Parity-failed entries of both VMIDs are dropped by the scan and not counted
+  task automatic kind5_parity();
+    page_key_t dropped [$];
+    page_key_t removed [$];
+    page_key_t kept [$];
+    page_key_t group [$];
+    logic [31:0] errors_before;
+    logic [31:0] errors_after;
+    dropped.push_back(mapped_page(8'd30, 16'd50, 0, 0));
+    dropped.push_back(mapped_page(8'd30, 16'd51, 1, 2, 1'b1));
+    dropped.push_back(mapped_page(8'd31, 16'd50, 2, 1));
+    dropped.push_back(mapped_page(8'd31, 16'd52, 3, 3, 1'b1));
+    removed.push_back(mapped_page(8'd30, 16'd52, 3, 0));
+    kept.push_back(mapped_page(8'd31, 16'd53, 0, 0));
+    kept.push_back(mapped_page(8'd30, 16'd54, 2, 0, 1'b1));
+    foreach (dropped[k]) begin
+      write_register(REG_PARITY_INJECT, 32'(1 + k % 3));
+      single(dropped[k]);
+    end
+    group = {removed, kept};
+    lookup_all(group);
+    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors_before);
+    invalidate(5, 36'h0, 16'h0, 8'd30);
+    group = {dropped, removed};
+    expect_model(group, kept, "kind 5 over parity-failed entries");
+    judge_removal(group, kept, "kind 5 over parity-failed entries");
+    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors_after);
+    if (errors_after != errors_before) begin
+      fail($sformatf("parity_errors went from %0d to %0d over a kind 5 scan and lookups of the entries it dropped",
+                     errors_before, errors_after));
+    end
+  endtask
+
+  // Fill of the invalidated VMID taken offset edges after kind 5, with a walk of another VMID waiting
+  task automatic kind5_meets_fill(int offset, bit global_page);
+    page_key_t p;
+    page_key_t other;
+    walk_item_t held;
+    string what;
+    int index;
+    int tag;
+    int other_tag;
+    int waiting;
+    bit kept;
+    bit p_sent;
+    bit other_sent;
+    longint inv_edge;
+    longint acks_before;
+    longint p_walks;
+    longint other_walks;
+
+    what = $sformatf("kind 5 and a %s fill %0d edges after it", global_page ? "global" : "private", offset);
+    kept = global_page && offset <= 0;
+    walker_auto = 1'b0;
+    p = mapped_page(8'd32, 16'd3, 2, global_page ? 2 : 0, global_page);
+    other = new_page(8'd33, 16'd4);
+    send(p);
+    send(other);
+    wait_walks(2);
+    idle(20);
+    index = -1;
+    foreach (walker_held[k]) begin
+      if (walker_held[k].key == p) begin
+        index = k;
+      end else begin
+        other_tag = walker_held[k].tag;
+      end
+    end
+    held = walker_held[index];
+    walker_held.delete(index);
+    tag = held.tag;
+    p_walks = walks_of(p);
+    other_walks = walks_of(other);
+
+    // The fill carries what the walk read, and a lookup after the ack must get the next version
+    if (!global_page) begin
+      remap(p);
+    end
+
+    // Both presented so that an idle block takes the invalidation at inv_edge and the fill offset edges from it
+    inv_edge = cycle + 12;
+    held.due = inv_edge + offset - 1;
+    walker_due.push_back(held);
+    while (cycle < inv_edge - 2) begin
+      @(negedge clk);
+    end
+    acks_before = acks_seen;
+    invalidate(5, random_vpn(), 16'd3, 8'd32, 1'b0);
+    while (acks_seen == acks_before || walker_due.size() > 0 || fill_presenting) begin
+      @(negedge clk);
+      if (cycle > inv_edge + 5000) begin
+        fail($sformatf("%s: the ack or the fill was never taken", what));
+      end
+    end
+    if (inv_accepted_cycle != inv_edge || (offset <= 0 ? fill_accepted_cycle != inv_edge + offset
+                                                   : fill_accepted_cycle <= inv_edge)) begin
+      fail($sformatf("%s: invalidation taken at cycle %0d and fill at %0d, intended for edge %0d", what,
+                     inv_accepted_cycle, fill_accepted_cycle, inv_edge));
+    end
+
+    // An earlier fill answered its request, and a later one was stale and answered nothing
+    idle(8);
+    if (requests_of(p) != (offset <= 0 ? 0 : 1)) begin
+      fail($sformatf("%s: %0d requests of the filled page still wait after the ack", what, requests_of(p)));
+    end
+
+    // Lookup after the ack, and the stale fill of the other walk
+    send(p);
+    void'(release_fill(other_tag));
+    idle(80);
+    waiting = offset > 0 ? 2 : (kept ? 0 : 1);
+    if (requests_of(p) != waiting) begin
+      fail($sformatf("%s: %0d requests of the filled page wait after a lookup that followed the ack, %0d expected",
+                     what, requests_of(p), waiting));
+    end
+    if (requests_of(other) != 1) begin
+      fail($sformatf("%s: the stale fill of another VMID's walk answered its request", what));
+    end
+
+    // Every walk that waited at the invalidation sends its miss again with its own tag
+    p_sent = 1'b0;
+    other_sent = 1'b0;
+    foreach (walker_held[k]) begin
+      if (walker_held[k].key == other) begin
+        other_sent = 1'b1;
+        if (walker_held[k].tag != other_tag) begin
+          fail($sformatf("%s: the other walk was sent again with tag %0d instead of %0d", what, walker_held[k].tag,
+                         other_tag));
+        end
+      end
+      if (walker_held[k].key == p) begin
+        p_sent = 1'b1;
+        if (offset > 0 && walker_held[k].tag != tag) begin
+          fail($sformatf("%s: the stale walk was sent again with tag %0d instead of %0d", what, walker_held[k].tag,
+                         tag));
+        end
+      end
+    end
+    if (!other_sent) begin
+      fail($sformatf("%s: the walk of another VMID that waited at the invalidation was not sent again", what));
+    end
+    if (p_sent == kept) begin
+      fail($sformatf("%s: the filled page was %0s walked again", what, kept ? "" : "not"));
+    end
+    release_all_fills();
+    walker_auto = 1'b1;
+    wait_settled();
+    single(p);
+    expect_walks(p, int'(p_walks) + (kept ? 0 : 1));
+    expect_walks(other, int'(other_walks) + 1);
+  endtask
+
+  // Lookups of removed and kept pages queued across the scan, which holds them off until it ends
+  task automatic kind5_stream();
+    page_key_t all [$];
+    page_key_t kept [$];
+    longint walked [page_key_t];
+    int taken_before;
+    int taken_after;
+    kind5_pages(8'd34, 8'd35);
+    all = {guest_private, guest_global, other_guest};
+    lookup_all(all);
+    lookup_all(all);
+    foreach (guest_private[k]) begin
+      remap(guest_private[k]);
+    end
+    foreach (all[k]) begin
+      walked[all[k]] = walks_of(all[k]);
+    end
+    accept_cycles.delete();
+    accept_recording = 1'b1;
+    for (int round = 0; round < 12; round++) begin
+      foreach (all[k]) begin
+        send(all[k]);
+      end
+    end
+    idle(6);
+    invalidate(5, 36'h0, 16'd41, 8'd34);
+    wait_settled();
+    accept_recording = 1'b0;
+    taken_before = 0;
+    taken_after = 0;
+    foreach (accept_cycles[k]) begin
+      if (accept_cycles[k] < inv_accepted_cycle) begin
+        taken_before++;
+      end
+      if (accept_cycles[k] > last_ack_cycle) begin
+        taken_after++;
+      end
+      if (accept_cycles[k] > inv_accepted_cycle + 8 && accept_cycles[k] < last_ack_cycle - 8) begin
+        fail($sformatf("lookup taken at cycle %0d, inside the kind 5 scan from cycle %0d to its ack at %0d",
+                       accept_cycles[k], inv_accepted_cycle, last_ack_cycle));
+      end
+    end
+    if (taken_before == 0 || taken_after == 0) begin
+      fail($sformatf("the stream gave %0d lookups before kind 5 and %0d after its ack", taken_before, taken_after));
+    end
+    foreach (guest_private[k]) begin
+      if (walks_of(guest_private[k]) == walked[guest_private[k]]) begin
+        fail($sformatf("page %h asid %h vmid %h was not walked again after kind 5", guest_private[k].vpn,
+                       guest_private[k].asid, guest_private[k].vmid));
+      end
+    end
+    kept = {guest_global, other_guest};
+    foreach (kept[k]) begin
+      if (walks_of(kept[k]) != walked[kept[k]]) begin
+        fail($sformatf("page %h asid %h vmid %h was walked again, but kind 5 keeps it", kept[k].vpn, kept[k].asid,
+                       kept[k].vmid));
+      end
+    end
+    lookup_all(all);
   endtask
 
   // REPLACEMENT
@@ -765,6 +1195,78 @@
     invalidate(0, p.vpn, p.asid, p.vmid);
     single(p);
     commit_ways(8'hFF);
+
+    kind5_with_commit(1'b0);
+    kind5_with_commit(1'b1);
+  endtask
+
+  // Kind 5 taken while a commit is pending, or a commit written during a kind 5 scan
+  task automatic kind5_with_commit(bit scan_first);
+    page_key_t all [$];
+    page_key_t removed [$];
+    page_key_t none [$];
+    logic [1:0] response;
+    longint start;
+    longint commit_done;
+    longint acks_before;
+    string what;
+
+    what = scan_first ? "commit written during a kind 5 scan" : "kind 5 taken while a commit is pending";
+    kind5_pages(8'd30, 8'd31);
+    all = {guest_private, guest_global, other_guest};
+    lookup_all(all);
+    lookup_all(all);
+    foreach (guest_private[k]) begin
+      remap(guest_private[k]);
+    end
+    acks_before = acks_seen;
+    if (scan_first) begin
+      fork
+        invalidate(5, 36'h0, 16'd41, 8'd30);
+      join_none
+      while (!inv_outstanding) begin
+        @(negedge clk);
+      end
+      idle(20);
+    end
+    start = cycle;
+    fork
+      begin
+        axi_write(REG_COMMIT, 32'h1, 4'hF, response);
+        commit_done = cycle;
+      end
+      begin
+        while (axi_write_accepted_cycle < start) begin
+          @(negedge clk);
+        end
+        l1_closed_from = axi_write_accepted_cycle + 8;
+        l1_closed_to = axi_write_accepted_cycle + 256;
+        if (!scan_first) begin
+          invalidate(5, 36'h0, 16'd40, 8'd30);
+        end
+      end
+    join
+    if (response != 2'b00) begin
+      fail($sformatf("%s: the commit answered %b", what, response));
+    end
+    while (acks_seen == acks_before) begin
+      @(negedge clk);
+      if (cycle > start + 5000) begin
+        fail($sformatf("%s: kind 5 was never acked", what));
+      end
+    end
+    if (trace) begin
+      $display("%0d %s: commit taken at %0d and answered at %0d, kind 5 taken at %0d and acked at %0d", cycle, what,
+               axi_write_accepted_cycle, commit_done, inv_accepted_cycle, last_ack_cycle);
+    end
+    if (scan_first && last_ack_cycle > commit_done) begin
+      fail($sformatf("%s: the commit ended at cycle %0d, before the scan it waits for was acked at %0d", what,
+                     commit_done, last_ack_cycle));
+    end
+    wait_settled();
+    removed = {guest_private, other_guest};
+    first_keys(guest_global, removed);
+    judge_removal(removed, none, what);
   endtask
 
   // PARITY
@@ -1238,6 +1740,123 @@
     end
     check_register(REG_STATUS);
     lookup_all(set);
+
+    kind5_with_bist();
+  endtask
+
+  // Kind 5 running at a BIST request, a second one waiting for the flush, and one presented with a TAP reset
+  task automatic kind5_with_bist();
+    page_key_t all [$];
+    logic [3:0] captured;
+    logic [10:0] status;
+    longint start;
+    longint acks_before;
+    longint inv_open;
+    bit tdo;
+
+    kind5_pages(8'd30, 8'd31);
+    all = {guest_private, guest_global, other_guest};
+    lookup_all(all);
+    lookup_all(all);
+    foreach (guest_private[k]) begin
+      remap(guest_private[k]);
+    end
+
+    // Run requested at Update-DR while the scan holds the array
+    tap_instruction(IR_MBIST_CTRL, captured);
+    tap_idle();
+    tap_step(1'b1, 1'b0, tdo);
+    tap_step(1'b0, 1'b0, tdo);
+    tap_step(1'b0, 1'b0, tdo);
+    tap_step(1'b1, 1'b1, tdo);
+    acks_before = acks_seen;
+    invalidate(5, 36'h0, 16'd40, 8'd30, 1'b0);
+    tap_step(1'b1, 1'b0, tdo);
+    tap_step(1'b0, 1'b0, tdo);
+    start = cycle;
+    if (trace) begin
+      $display("%0d BIST run requested", start);
+    end
+    l1_closed_from = start + 4;
+    l1_closed_to = start + 10000;
+    walker_closed_from = start + 12;
+    walker_closed_to = start + 10000;
+    while (acks_seen == acks_before) begin
+      @(negedge clk);
+      if (cycle > inv_accepted_cycle + 2000) begin
+        fail("kind 5 running at a BIST request was not acked within 2,000 cycles");
+      end
+    end
+    model.flush_array();
+
+    // A second kind 5 and the lookups wait at the closed ports until the flush after the run
+    acks_before = acks_seen;
+    fork
+      invalidate(5, 36'h0, 16'h0, 8'd31);
+    join_none
+    foreach (all[k]) begin
+      send(all[k]);
+    end
+    do begin
+      bist_status(status);
+      if (cycle > start + 15000) begin
+        fail("the BIST run requested during a kind 5 scan never ended");
+      end
+    end while (!status[0]);
+    if (status != 11'b000_0000_0011) begin
+      fail($sformatf("MBIST_STATUS reads %h after a run requested during a kind 5 scan", status));
+    end
+    wait_settled();
+    if (acks_seen == acks_before) begin
+      fail("kind 5 presented during a BIST run was never acked");
+    end
+    lookup_all(all);
+
+    // TAP reset during a run, with kind 5 taken at the first edge after the flush
+    bist_run(1'b0);
+    bist_run(1'b1);
+    start = cycle;
+    if (trace) begin
+      $display("%0d BIST run requested", start);
+    end
+    l1_closed_from = start + 12;
+    l1_closed_to = start + 1500;
+    walker_closed_from = start + 12;
+    walker_closed_to = start + 1500;
+    idle(12);
+    model.flush_array();
+    idle(1488);
+    #3.3;
+    tap_trst_n = 1'b0;
+    tap_state = TEST_LOGIC_RESET;
+    acks_before = acks_seen;
+    fork
+      invalidate(5, 36'h0, 16'h0, 8'd30, 1'b0);
+      begin
+        #60.0;
+        tap_trst_n = 1'b1;
+      end
+    join_none
+    inv_open = -1;
+    while (inv_open < 0 || acks_seen == acks_before) begin
+      @(negedge clk);
+      if (inv_open < 0 && ptw_inv_ready) begin
+        inv_open = cycle + 1;
+      end
+      if (cycle > start + 6000) begin
+        fail("kind 5 presented with a TAP reset during a BIST run was not taken and acked");
+      end
+    end
+    if (inv_accepted_cycle != inv_open) begin
+      fail($sformatf("kind 5 presented with a TAP reset was taken at cycle %0d, but ptw_inv_ready rose for cycle %0d",
+                     inv_accepted_cycle, inv_open));
+    end
+    wait_settled();
+    lookup_all(all);
+    bist_status(status);
+    if (status[10] != 1'b0 || status[0] != 1'b0) begin
+      fail($sformatf("MBIST_STATUS reads %h after a TAP reset during the run", status));
+    end
   endtask
 
   // MATCH FIELDS IN EVERY WAY
