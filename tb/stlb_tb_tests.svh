  // DIRECTED RUNS

  logic [35:0] collisions [$];

  function automatic page_key_t mapped_page(logic [7:0] vmid, logic [15:0] asid, int pair, int size,
                                           bit global_page = 1'b0, bit fault = 1'b0);
    logic [35:0] vpn;
    vpn = vpn_in_pair(pair, size, random_vpn());
    void'(pages.map(vmid, asid, vpn, size, global_page, fault, cycle));
    return make_key(vmid, asid, vpn | 36'($urandom_range(int'(size_mask(size)))));
  endfunction

  // A page of the same size, pair and index in every way of the mask
  function automatic page_key_t colliding(page_key_t key, int size, logic [7:0] way_mask, int skip = 0);
    model.colliding_pages(key.vpn, size, way_mask, skip + 1, collisions);
    if (collisions.size() <= skip) begin
      fail("no colliding page found");
    end
    return make_key(key.vmid, key.asid, collisions[skip]);
  endfunction

  function automatic int requests_of(page_key_t key);
    int count;
    count = 0;
    for (int id = 0; id < IDS; id++) begin
      count += model.requests[id].busy && model.requests[id].key == key;
    end
    return count;
  endfunction

  task automatic expect_walks(page_key_t key, int count);
    longint seen;
    seen = walk_count.exists(key) ? walk_count[key] : 0;
    if (seen != count) begin
      fail($sformatf("page %h asid %h vmid %h was walked %0d times, expected %0d", key.vpn, key.asid, key.vmid,
                     seen, count));
    end
  endtask

  task automatic single(page_key_t key);
    page_key_t keys [$];
    keys.push_back(key);
    lookup_all(keys);
  endtask

  task automatic commit_ways(logic [7:0] ways);
    logic [1:0] response;
    logic [1:0] status_response;
    logic [31:0] status;
    longint start;
    longint status_cycle;
    longint done_cycle;
    write_register(REG_WAY_ENABLE, {24'h0, ways});
    start = cycle;
    fork
      begin
        axi_write(REG_COMMIT, 32'h1, 4'hF, response);
        done_cycle = cycle;
      end
      begin
        while (axi_write_accepted_cycle < start) begin
          @(negedge clk);
        end
        l1_closed_from = axi_write_accepted_cycle + 8;
        l1_closed_to = axi_write_accepted_cycle + 256;
        idle(16);
        axi_read(REG_STATUS, status, status_response);
        status_cycle = cycle;
      end
    join
    if (response != 2'b00) begin
      fail($sformatf("commit answered %b", response));
    end
    if (status_cycle < done_cycle && (status[0] != 1'b1 || status_response != 2'b00)) begin
      fail($sformatf("STATUS reads %h during a commit", status));
    end
    check_register(REG_STATUS);
  endtask

  // RESETS ALONE
  task automatic test_resets();
    page_key_t hot [$];
    page_key_t stale_keys [$];
    walk_item_t stale_walks [$];
    page_key_t first_after;
    logic [1:0] commit_response;
    logic [1:0] key_response;
    logic [31:0] data;
    logic [1:0] response;
    bit commit_finished;
    bit key_finished;
    longint responses_before;
    bit tdo;

    strict_mode = 1'b1;
    write_register(REG_EPOCH, 32'h0);
    for (int k = 0; k < 8; k++) begin
      hot.push_back(new_page(8'd1, 16'(k)));
    end
    lookup_all(hot);
    lookup_all(hot);

    // Core reset with walks, lookups and a commit in flight
    walker_auto = 1'b0;
    for (int k = 0; k < 3; k++) begin
      stale_keys.push_back(new_page(8'd2, 16'd3));
      send(stale_keys[k]);
    end
    wait_walks(3);
    stale_walks = walker_held;
    for (int round = 0; round < 30; round++) begin
      foreach (hot[k]) begin
        send(hot[k]);
      end
    end
    commit_finished = 1'b0;
    axi_write_accepted_cycle = -1;
    fork
      begin
        axi_write(REG_COMMIT, 32'h1, 4'hF, commit_response);
        commit_finished = 1'b1;
      end
    join_none
    while (axi_write_accepted_cycle < 0) begin
      @(negedge clk);
    end
    idle(40);
    if (commit_finished) begin
      fail("commit ended within 40 cycles, too soon for a 256-slot scan");
    end

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.reset();
    requested.delete();
    l1_queue.delete();
    walker_due.delete();
    walker_held.delete();
    inv_outstanding = 1'b0;
    idle(3);
    fill_presenting = 1'b0;
    ptw_fill_valid = 1'b0;

    // Accesses presented during the reset, taken when the ports open
    key_finished = 1'b0;
    fork
      begin
        axi_write(REG_KEY_BASE, 32'h1234_5678, 4'hF, key_response);
        key_finished = 1'b1;
      end
    join_none
    first_after = new_page(8'd3, 16'd1);
    send(first_after);
    fork
      invalidate(4, 36'h0, 16'h0, 8'h0);
    join_none
    idle(20);
    if (key_finished) begin
      fail("AXI write was answered while rst_n was low");
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    wait_ready(3000);
    write_register(REG_EPOCH, 32'h0);
    while (!commit_finished || !key_finished) begin
      @(negedge clk);
      if (cycle > core_release_cycle + 4000) begin
        fail("an AXI access interrupted by the core reset was never answered");
      end
    end
    if (commit_response != 2'b10) begin
      fail($sformatf("commit interrupted by the core reset answered %b, not SLVERR", commit_response));
    end
    if (key_response != 2'b00) begin
      fail($sformatf("key write held through the core reset answered %b", key_response));
    end
    check_register(REG_KEY_BASE);
    check_register(REG_STATUS);

    // Stale fills of walks from before the reset answer nothing
    wait_walks(1);
    responses_before = responses_total;
    foreach (stale_walks[k]) begin
      send_fill(stale_walks[k].tag, stale_walks[k].key, stale_walks[k].data);
    end
    idle(40);
    if (fills_bad_seen != 3) begin
      fail($sformatf("%0d of the three stale fills were refused", fills_bad_seen));
    end
    if (responses_total != responses_before) begin
      fail("a stale fill from before the core reset answered a request");
    end
    walker_auto = 1'b1;
    release_all_fills();
    wait_settled();
    lookup_all(stale_keys);
    lookup_all(hot);
    lookup_all(hot);

    // Core reset while lookups stream and every port is open
    for (int round = 0; round < 20; round++) begin
      foreach (hot[k]) begin
        send(hot[k]);
      end
    end
    idle(37);
    core_reset(12);
    write_register(REG_EPOCH, 32'h0);
    l1_queue.delete();
    wait_settled();
    lookup_all(hot);
    lookup_all(hot);

    // Core reset in scan capture mode, where rst_n drives the core reset without the synchronizer
    scan_mode = 1'b1;
    for (int round = 0; round < 10; round++) begin
      foreach (hot[k]) begin
        send(hot[k]);
      end
    end
    idle(23);
    core_reset(12);
    scan_mode = 1'b0;
    write_register(REG_EPOCH, 32'h0);
    l1_queue.delete();
    wait_settled();
    lookup_all(hot);
    lookup_all(hot);

    // AXI reset alone while lookups run
    write_register(REG_KEY_BASE + 12'h018, 32'hCAFE_F00D);
    for (int round = 0; round < 40; round++) begin
      foreach (hot[k]) begin
        send(hot[k]);
      end
    end
    idle(30);
    @(posedge clk);
    #(period_ns * 0.3);
    axi_aresetn = 1'b0;
    idle(3);
    fork
      begin
        axi_read(REG_ID, data, response);
      end
      begin
        idle(12);
        @(negedge clk);
        axi_aresetn = 1'b1;
      end
    join
    if (response != 2'b00 || data != BLOCK_ID) begin
      fail($sformatf("first AXI read after the AXI reset gives %h, response %b", data, response));
    end
    wait_settled();
    check_register(REG_KEY_BASE + 12'h018);
    check_register(REG_EPOCH);
    check_counters();
    lookup_all(hot);

    // TAP reset alone while lookups run, in the middle of an IDCODE shift
    for (int round = 0; round < 40; round++) begin
      foreach (hot[k]) begin
        send(hot[k]);
      end
    end
    tap_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int b = 0; b < 10; b++) begin
      tap_step(1'b0, 1'b0, tdo);
    end
    #7.3;
    tap_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    #55.0;
    tap_trst_n = 1'b1;
    check_idcode();
    wait_settled();
    lookup_all(hot);

    kind5_after_core_reset();
  endtask

  // Kind 5 and a lookup presented during a core reset are taken at the first edges at which their ports open
  task automatic kind5_after_core_reset();
    page_key_t all [$];
    page_key_t kept [$];
    longint acks_before;
    longint inv_open;
    longint l1_open;

    kind5_pages(8'd30, 8'd31);
    all = {guest_private, guest_global, other_guest};
    kept = {guest_global, other_guest};
    lookup_all(all);

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.reset();
    requested.delete();
    l1_queue.delete();
    walker_due.delete();
    walker_held.delete();
    inv_outstanding = 1'b0;
    idle(3);
    fill_presenting = 1'b0;
    ptw_fill_valid = 1'b0;
    acks_before = acks_seen;
    send(guest_private[0]);
    fork
      invalidate(5, 36'h0, 16'h0, 8'd30, 1'b0);
    join_none
    idle(10);
    accept_cycles.delete();
    accept_recording = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    inv_open = -1;
    l1_open = -1;
    while (inv_open < 0 || l1_open < 0 || accept_cycles.size() == 0 || acks_seen == acks_before) begin
      @(negedge clk);
      if (inv_open < 0 && ptw_inv_ready) begin
        inv_open = cycle + 1;
      end
      if (l1_open < 0 && l1_req_ready) begin
        l1_open = cycle + 1;
      end
      if (cycle > core_release_cycle + 3000) begin
        fail("kind 5 and a lookup presented during a core reset were not taken and acked within 3,000 cycles");
      end
    end
    accept_recording = 1'b0;
    if (inv_accepted_cycle != inv_open || accept_cycles[0] != l1_open) begin
      fail($sformatf("after the core reset kind 5 was taken at cycle %0d and the lookup at %0d, but the ports opened at %0d and %0d",
                     inv_accepted_cycle, accept_cycles[0], inv_open, l1_open));
    end
    write_register(REG_EPOCH, 32'h0);
    wait_settled();

    // The block then handles kind 5 as before the reset
    lookup_all(all);
    lookup_all(all);
    foreach (guest_private[k]) begin
      remap(guest_private[k]);
    end
    invalidate(5, 36'h0, 16'h0, 8'd30);
    expect_model(guest_private, kept, "kind 5 after a core reset");
    judge_removal(guest_private, kept, "kind 5 after a core reset");
  endtask

  // INVALIDATIONS
  task automatic test_invalidations();
    page_key_t set [$];
    page_key_t removed [$];
    page_key_t kept [$];
    page_key_t none [$];
    page_key_t vmid_one [$];
    page_key_t a_pages [$];
    page_key_t b_pages [$];
    page_key_t c_pages [$];
    page_key_t g_first;
    page_key_t g_second;
    page_key_t d_page;
    page_key_t e_page;
    page_key_t p;
    page_key_t p_after;
    page_key_t va1;
    page_key_t va2;
    logic [35:0] base;
    int tag;

    strict_mode = 1'b1;
    write_register(REG_EPOCH, 32'h0);
    for (int k = 0; k < 4; k++) begin
      a_pages.push_back(mapped_page(8'd1, 16'd10, k % 4, 0));
    end
    for (int k = 0; k < 3; k++) begin
      b_pages.push_back(mapped_page(8'd1, 16'd11, (k + 1) % 4, 0));
      c_pages.push_back(mapped_page(8'd2, 16'd10, (k + 2) % 4, 0));
    end
    g_first = mapped_page(8'd1, 16'd10, 2, 2, 1'b1);
    g_second = make_key(8'd1, 16'd11, (g_first.vpn & ~size_mask(2)) | 36'd77);
    d_page = mapped_page(8'd1, 16'd10, 3, 1);
    e_page = mapped_page(8'd1, 16'd10, 1, 3);
    set = {a_pages, b_pages, c_pages};
    set.push_back(g_first);
    set.push_back(g_second);
    set.push_back(d_page);
    set.push_back(e_page);
    lookup_all(set);
    lookup_all(set);

    // Kind 0 after the walker changed the translation
    void'(pages.map(8'd1, 16'd10, a_pages[0].vpn, 0, 1'b0, 1'b0, cycle));
    invalidate(0, a_pages[0].vpn, 16'd10, 8'd1);
    lookup_all(set);

    // Kind 0 with another ASID removes a global page
    invalidate(0, g_first.vpn ^ 36'd3, 16'd99, 8'd1);
    lookup_all(set);

    // Kind 1 for every ASID, on a 4 KB page and inside a 1 GB page
    invalidate(1, b_pages[1].vpn, 16'd0, 8'd1);
    invalidate(1, e_page.vpn ^ 36'h1_1111, 16'd0, 8'd1);
    lookup_all(set);
    lookup_all(set);

    // Kind 2, then kind 3, each with back-to-back hits of other pages during the scan
    foreach (set[k]) begin
      if (set[k].vmid == 8'd1) begin
        vmid_one.push_back(set[k]);
      end
    end
    for (int round = 0; round < 8; round++) begin
      foreach (c_pages[k]) begin
        send(c_pages[k]);
      end
    end
    idle(6);
    invalidate(2, 36'h0, 16'd10, 8'd1);
    wait_settled();
    lookup_all(set);
    lookup_all(set);
    for (int round = 0; round < 8; round++) begin
      foreach (vmid_one[k]) begin
        send(vmid_one[k]);
      end
    end
    idle(6);
    invalidate(3, 36'h0, 16'd0, 8'd2);
    wait_settled();
    lookup_all(set);
    lookup_all(set);

    // Kind 4, kind 5 for VMID 1, and the codes that act as 4 with the same VMID, ASID and VA
    invalidate(4, 36'h0, 16'h0, 8'h0);
    lookup_all(set);
    lookup_all(set);
    removed.delete();
    kept.delete();
    foreach (set[k]) begin
      if (set[k].vmid == 8'd1 && set[k] != g_first && set[k] != g_second) begin
        removed.push_back(set[k]);
      end else begin
        kept.push_back(set[k]);
      end
    end
    invalidate(5, g_first.vpn, 16'd10, 8'd1);
    expect_model(removed, kept, "kind 5 for VMID 1");
    judge_removal(removed, kept, "kind 5 for VMID 1");
    lookup_all(set);
    for (int kind = 6; kind < 8; kind++) begin
      invalidate(kind, g_first.vpn, 16'd10, 8'd1);
      expect_model(set, none, $sformatf("kind %0d", kind));
      judge_removal(set, none, $sformatf("kind %0d", kind));
      lookup_all(set);
    end

    // A walk read before an invalidation must not install its result after the ack
    walker_auto = 1'b0;
    p = mapped_page(8'd4, 16'd1, 1, 0);
    send(p);
    wait_walks(1);
    tag = walker_held[0].tag;
    void'(pages.map(8'd4, 16'd1, p.vpn, 0, 1'b0, 1'b0, cycle));
    invalidate(0, p.vpn, 16'd1, 8'd4);
    send(p);
    idle(20);
    void'(release_fill(tag));
    wait_walks(1);
    if (walker_held[0].tag != tag || walker_held[0].key != p) begin
      fail("the miss sent again after the stale fill has another tag or key");
    end
    release_all_fills();
    wait_settled();
    expect_walks(p, 2);
    single(p);

    // The same with a 2 MB page that covers the invalidated address
    base = vpn_in_pair(2, 2, random_vpn());
    void'(pages.map(8'd4, 16'd2, base, 2, 1'b0, 1'b0, cycle));
    va1 = make_key(8'd4, 16'd2, base | 36'd5);
    va2 = make_key(8'd4, 16'd2, base | 36'd300);
    send(va1);
    wait_walks(1);
    tag = walker_held[0].tag;
    void'(pages.map(8'd4, 16'd2, base, 2, 1'b0, 1'b0, cycle));
    invalidate(0, va2.vpn, 16'd2, 8'd4);
    send(va2);
    wait_walks(2);
    void'(release_fill(tag));
    idle(30);
    if (model.pending_requests() != 2) begin
      fail("a request was answered by the stale 2 MB fill");
    end
    walker_auto = 1'b1;
    while (walker_held.size() > 0 || model.pending_requests() > 0) begin
      release_all_fills();
      @(negedge clk);
      if (cycle > last_ack_cycle + 5000) begin
        fail("requests of the 2 MB page are never answered");
      end
    end
    wait_settled();
    p_after = make_key(8'd4, 16'd2, base | 36'd301);
    single(p_after);
    single(va1);

    // First transfers after a long idle period
    idle(1500);
    invalidate(1, a_pages[2].vpn, 16'd0, 8'd1);
    single(a_pages[2]);
    single(a_pages[3]);
    check_register(REG_ID);

    // Kind 5 by VMID
    kind5_sizes();
    kind5_parity();
    kind5_meets_fill(-1, 1'b0);
    kind5_meets_fill(0, 1'b0);
    kind5_meets_fill(1, 1'b0);
    kind5_meets_fill(0, 1'b1);
    kind5_stream();

    // Stale marks only for walks that an invalidation concerns
    foreign_invalidations();
    stale_marks();
  endtask

  // STALE MARKS
  // Invalidations of another VMID, back to back while a walk is out, must not discard its fill
  task automatic foreign_invalidations();
    page_key_t p;
    longint start;
    int count;

    walker_delay_min = 40;
    walker_delay_max = 40;
    p = mapped_page(8'd1, 16'd1, $urandom_range(3), 0);
    send(p);
    start = cycle;
    while (walks_of(p) == 0) begin
      @(negedge clk);
      if (cycle > start + 200) begin
        fail("the lookup before the invalidation stream sent no walk");
      end
    end
    idle(20);

    // Each one presented as soon as the last ack is taken
    count = 0;
    while (requests_of(p) > 0) begin
      invalidate(0, random_vpn(), 16'd7, 8'd7);
      count++;
      if (cycle > start + 1500) begin
        fail($sformatf("a walk of VMID 1 is unanswered after %0d kind 0 invalidations of VMID 7 and %0d walks", count,
                       walks_of(p)));
      end
    end
    wait_settled();
    expect_walks(p, 1);
    walker_delay_min = 20;
    walker_delay_max = 60;
  endtask

  // A walk held across one invalidation is walked again only if the invalidation concerns it
  task automatic walk_across(int kind, logic [35:0] vpn, logic [15:0] asid, logic [7:0] vmid, page_key_t p,
                             bit concerned);
    walker_auto = 1'b0;
    send(p);
    wait_walks(1);
    invalidate(kind, vpn, asid, vmid);
    release_all_fills();
    walker_auto = 1'b1;
    wait_settled();
    if (walks_of(p) != (concerned ? 2 : 1)) begin
      fail($sformatf("kind %0d vpn %h asid %h vmid %h, taken while page %h asid %h vmid %h walked: %0d walks, expected %0d",
                     kind, vpn, asid, vmid, p.vpn, p.asid, p.vmid, walks_of(p), concerned ? 2 : 1));
    end
  endtask

  task automatic stale_marks();
    page_key_t p;

    // Kinds 0 and 1 by VMID and 1 GB region, for any ASID
    p = mapped_page(8'd40, 16'd4, 0, 0);
    walk_across(0, p.vpn ^ 36'h2_5A5A, 16'd99, 8'd40, p, 1'b1);
    p = mapped_page(8'd40, 16'd4, 1, 0);
    walk_across(0, p.vpn ^ 36'h4_0000, 16'd4, 8'd40, p, 1'b0);
    p = mapped_page(8'd40, 16'd4, 2, 0);
    walk_across(1, p.vpn ^ 36'h1_1111, 16'd0, 8'd40, p, 1'b1);
    p = mapped_page(8'd40, 16'd4, 3, 0);
    walk_across(1, p.vpn ^ 36'h8_0000_0000, 16'd0, 8'd40, p, 1'b0);
    p = mapped_page(8'd40, 16'd4, 0, 0);
    walk_across(1, p.vpn, 16'd0, 8'd41, p, 1'b0);

    // Kind 2 by VMID and ASID
    p = mapped_page(8'd40, 16'd4, 1, 0);
    walk_across(2, random_vpn(), 16'd4, 8'd40, p, 1'b1);
    p = mapped_page(8'd40, 16'd4, 2, 0);
    walk_across(2, random_vpn(), 16'd5, 8'd40, p, 1'b0);
    p = mapped_page(8'd40, 16'd4, 3, 0);
    walk_across(2, random_vpn(), 16'd4, 8'd41, p, 1'b0);

    // Kinds 3 and 5 by VMID
    p = mapped_page(8'd40, 16'd4, 0, 0);
    walk_across(3, random_vpn(), 16'd9, 8'd40, p, 1'b1);
    p = mapped_page(8'd40, 16'd4, 1, 0);
    walk_across(3, random_vpn(), 16'd4, 8'd41, p, 1'b0);
    p = mapped_page(8'd40, 16'd4, 2, 0);
    walk_across(5, random_vpn(), 16'd9, 8'd40, p, 1'b1);
    p = mapped_page(8'd40, 16'd4, 3, 0);
    walk_across(5, random_vpn(), 16'd4, 8'd41, p, 1'b0);

    // Kinds 4, 6 and 7 mark every walk
    for (int kind = 4; kind < 8; kind++) begin
      if (kind != 5) begin
        p = mapped_page(8'd40, 16'd4, kind % 4, 0);
        walk_across(kind, random_vpn(), 16'd9, 8'd41, p, 1'b1);
      end
    end
  endtask

  // KIND 5
  page_key_t guest_private [$];
  page_key_t guest_global [$];
  page_key_t other_guest [$];

  function automatic longint walks_of(page_key_t key);
    return walk_count.exists(key) ? walk_count[key] : 0;
  endfunction

  // New walker version of a page, so that its copy in the array dies at the next ack that covers it
  function automatic void remap(page_key_t key);
    translation_t current;
    current = pages.walk(key);
    void'(pages.map(key.vmid, key.asid, key.vpn, int'(current.size), current.global_page, 1'b0, cycle));
  endfunction

  // Pages of one VMID in every size with three ASIDs, its global pages, and pages of a second VMID
  task automatic kind5_pages(logic [7:0] vmid, logic [7:0] other_vmid);
    guest_private.delete();
    guest_global.delete();
    other_guest.delete();
    for (int size = 0; size < 4; size++) begin
      page_key_t shared;
      for (int a = 0; a < 3; a++) begin
        guest_private.push_back(mapped_page(vmid, 16'(40 + a), (size + a) % 4, size));
      end
      shared = mapped_page(vmid, 16'(40 + size % 3), (size + 1) % 4, size, 1'b1);
      guest_global.push_back(shared);
      guest_global.push_back(make_key(vmid, 16'(90 + size), shared.vpn));
      other_guest.push_back(mapped_page(other_vmid, 16'd40, (size + 2) % 4, size));
      other_guest.push_back(mapped_page(other_vmid, 16'd41, (size + 3) % 4, size, 1'b1));
    end
  endtask

  // One key of each global page, because a second key could hit the copy that the first one's fill inserts
  function automatic void first_keys(page_key_t keys [$], ref page_key_t chosen [$]);
    for (int k = 0; k < keys.size(); k += 2) begin
      chosen.push_back(keys[k]);
    end
  endfunction

  // The model's array after an invalidation, against the table of kinds
  task automatic expect_model(page_key_t removed [$], page_key_t kept [$], string what);
    probe_result_t result;
    if (!model.exact) begin
      fail($sformatf("%s: the model's array is not exact, so the case cannot be judged", what));
    end
    foreach (removed[k]) begin
      result = model.probe(removed[k], 1'b0);
      if (result.hit) begin
        fail($sformatf("%s: the model still holds page %h asid %h vmid %h", what, removed[k].vpn, removed[k].asid,
                       removed[k].vmid));
      end
    end
    foreach (kept[k]) begin
      result = model.probe(kept[k], 1'b0);
      if (!result.hit) begin
        fail($sformatf("%s: the model lost page %h asid %h vmid %h", what, kept[k].vpn, kept[k].asid, kept[k].vmid));
      end
    end
  endtask

  // Lookups after an ack: every removed page walks again and no kept page does
  task automatic judge_removal(page_key_t removed [$], page_key_t kept [$], string what);
    longint walked [page_key_t];
    page_key_t all [$];
    foreach (removed[k]) begin
      walked[removed[k]] = walks_of(removed[k]);
    end
    foreach (kept[k]) begin
      walked[kept[k]] = walks_of(kept[k]);
    end
    all = {removed, kept};
    lookup_all(all);
    foreach (removed[k]) begin
      if (walks_of(removed[k]) == walked[removed[k]]) begin
        fail($sformatf("%s: page %h asid %h vmid %h hit after the ack, but the invalidation removes it", what,
                       removed[k].vpn, removed[k].asid, removed[k].vmid));
      end
    end
    foreach (kept[k]) begin
      if (walks_of(kept[k]) != walked[kept[k]]) begin
        fail($sformatf("%s: page %h asid %h vmid %h was walked again after the ack, but the invalidation keeps it",
                       what, kept[k].vpn, kept[k].asid, kept[k].vmid));
      end
    end
  endtask

  // Every size and ASID of one VMID, with its global pages and a second VMID that stay
  task automatic kind5_sizes();
    page_key_t all [$];
    page_key_t kept [$];
    page_key_t removed [$];
    kind5_pages(8'd30, 8'd31);
    all = {guest_private, guest_global, other_guest};
    kept = {guest_global, other_guest};
    lookup_all(all);
    lookup_all(all);

    // The VA lies in a kept global page and the ASID is one of the removed ones, and kind 5 ignores both
    foreach (guest_private[k]) begin
      remap(guest_private[k]);
    end
    invalidate(5, guest_global[0].vpn, 16'd40, 8'd30);
    expect_model(guest_private, kept, "kind 5");
    judge_removal(guest_private, kept, "kind 5");
    lookup_all(all);

    // Kind 3 for the same VMID still removes its global pages
    removed = guest_private;
    first_keys(guest_global, removed);
    invalidate(3, 36'h0, 16'd40, 8'd30);
    expect_model(removed, other_guest, "kind 3 after kind 5");
    judge_removal(removed, other_guest, "kind 3 after kind 5");
    lookup_all(all);
  endtask

  // Parity-failed entries of both VMIDs are dropped by the scan and not counted
  task automatic kind5_parity();
    page_key_t dropped [$];
    page_key_t removed [$];
    page_key_t kept [$];
    page_key_t group [$];
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    dropped.push_back(mapped_page(8'd30, 16'd50, 0, 0));
    dropped.push_back(mapped_page(8'd30, 16'd51, 1, 2, 1'b1));
    dropped.push_back(mapped_page(8'd31, 16'd50, 2, 1));
    dropped.push_back(mapped_page(8'd31, 16'd52, 3, 3, 1'b1));
    removed.push_back(mapped_page(8'd30, 16'd52, 3, 0));
    kept.push_back(mapped_page(8'd31, 16'd53, 0, 0));
    kept.push_back(mapped_page(8'd30, 16'd54, 2, 0, 1'b1));
    foreach (dropped[k]) begin
      write_register(REG_PARITY_INJECT, 32'(1 + k % 3));
      single(dropped[k]);
    end
    group = {removed, kept};
    lookup_all(group);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors_before);
    invalidate(5, 36'h0, 16'h0, 8'd30);
    group = {dropped, removed};
    expect_model(group, kept, "kind 5 over parity-failed entries");
    judge_removal(group, kept, "kind 5 over parity-failed entries");
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors_after);
    if (errors_after != errors_before) begin
      fail($sformatf("parity_errors went from %0d to %0d over a kind 5 scan and lookups of the entries it dropped",
                     errors_before, errors_after));
    end
  endtask

  // Fill of the invalidated VMID taken offset edges after kind 5, with a walk of another VMID waiting
  task automatic kind5_meets_fill(int offset, bit global_page);
    page_key_t p;
    page_key_t other;
    walk_item_t held;
    string what;
    int index;
    int tag;
    int other_tag;
    int waiting;
    bit kept;
    bit p_sent;
    bit other_sent;
    longint inv_edge;
    longint acks_before;
    longint p_walks;
    longint other_walks;

    what = $sformatf("kind 5 and a %s fill %0d edges after it", global_page ? "global" : "private", offset);
    kept = global_page && offset <= 0;
    walker_auto = 1'b0;
    p = mapped_page(8'd32, 16'd3, 2, global_page ? 2 : 0, global_page);
    other = new_page(8'd33, 16'd4);
    send(p);
    send(other);
    wait_walks(2);
    idle(20);
    index = -1;
    foreach (walker_held[k]) begin
      if (walker_held[k].key == p) begin
        index = k;
      end else begin
        other_tag = walker_held[k].tag;
      end
    end
    held = walker_held[index];
    walker_held.delete(index);
    tag = held.tag;
    p_walks = walks_of(p);
    other_walks = walks_of(other);

    // The fill carries what the walk read, and a lookup after the ack must get the next version
    if (!global_page) begin
      remap(p);
    end

    // Both presented so that an idle block takes the invalidation at inv_edge and the fill offset edges from it
    inv_edge = cycle + 12;
    held.due = inv_edge + offset - 1;
    walker_due.push_back(held);
    while (cycle < inv_edge - 2) begin
      @(negedge clk);
    end
    acks_before = acks_seen;
    invalidate(5, random_vpn(), 16'd3, 8'd32, 1'b0);
    while (acks_seen == acks_before || walker_due.size() > 0 || fill_presenting) begin
      @(negedge clk);
      if (cycle > inv_edge + 5000) begin
        fail($sformatf("%s: the ack or the fill was never taken", what));
      end
    end
    if (inv_accepted_cycle != inv_edge || (offset <= 0 ? fill_accepted_cycle != inv_edge + offset
                                                   : fill_accepted_cycle <= inv_edge)) begin
      fail($sformatf("%s: invalidation taken at cycle %0d and fill at %0d, intended for edge %0d", what,
                     inv_accepted_cycle, fill_accepted_cycle, inv_edge));
    end

    // An earlier fill answered its request, and a later one was stale and answered nothing
    idle(8);
    if (requests_of(p) != (offset <= 0 ? 0 : 1)) begin
      fail($sformatf("%s: %0d requests of the filled page still wait after the ack", what, requests_of(p)));
    end

    // Lookup after the ack, and the fill of the other VMID's walk, which kind 5 does not concern
    send(p);
    void'(release_fill(other_tag));
    idle(80);
    waiting = offset > 0 ? 2 : (kept ? 0 : 1);
    if (requests_of(p) != waiting) begin
      fail($sformatf("%s: %0d requests of the filled page wait after a lookup that followed the ack, %0d expected",
                     what, requests_of(p), waiting));
    end
    if (requests_of(other) != 0) begin
      fail($sformatf("%s: the fill of another VMID's walk did not answer its request", what));
    end

    // Only the filled page's walk may be sent again, with its own tag
    p_sent = 1'b0;
    other_sent = 1'b0;
    foreach (walker_held[k]) begin
      if (walker_held[k].key == other) begin
        other_sent = 1'b1;
      end
      if (walker_held[k].key == p) begin
        p_sent = 1'b1;
        if (offset > 0 && walker_held[k].tag != tag) begin
          fail($sformatf("%s: the stale walk was sent again with tag %0d instead of %0d", what, walker_held[k].tag,
                         tag));
        end
      end
    end
    if (other_sent) begin
      fail($sformatf("%s: the walk of another VMID that waited at the invalidation was sent again", what));
    end
    if (p_sent == kept) begin
      fail($sformatf("%s: the filled page was %0s walked again", what, kept ? "" : "not"));
    end
    release_all_fills();
    walker_auto = 1'b1;
    wait_settled();
    single(p);
    expect_walks(p, int'(p_walks) + (kept ? 0 : 1));
    expect_walks(other, int'(other_walks));
  endtask

  // Lookups of removed and kept pages queued across the scan, which holds them off until it ends
  task automatic kind5_stream();
    page_key_t all [$];
    page_key_t kept [$];
    longint walked [page_key_t];
    int taken_before;
    int taken_after;
    kind5_pages(8'd34, 8'd35);
    all = {guest_private, guest_global, other_guest};
    lookup_all(all);
    lookup_all(all);
    foreach (guest_private[k]) begin
      remap(guest_private[k]);
    end
    foreach (all[k]) begin
      walked[all[k]] = walks_of(all[k]);
    end
    accept_cycles.delete();
    accept_recording = 1'b1;
    for (int round = 0; round < 12; round++) begin
      foreach (all[k]) begin
        send(all[k]);
      end
    end
    idle(6);
    invalidate(5, 36'h0, 16'd41, 8'd34);
    wait_settled();
    accept_recording = 1'b0;
    taken_before = 0;
    taken_after = 0;
    foreach (accept_cycles[k]) begin
      if (accept_cycles[k] < inv_accepted_cycle) begin
        taken_before++;
      end
      if (accept_cycles[k] > last_ack_cycle) begin
        taken_after++;
      end
      if (accept_cycles[k] > inv_accepted_cycle + 8 && accept_cycles[k] < last_ack_cycle - 8) begin
        fail($sformatf("lookup taken at cycle %0d, inside the kind 5 scan from cycle %0d to its ack at %0d",
                       accept_cycles[k], inv_accepted_cycle, last_ack_cycle));
      end
    end
    if (taken_before == 0 || taken_after == 0) begin
      fail($sformatf("the stream gave %0d lookups before kind 5 and %0d after its ack", taken_before, taken_after));
    end
    foreach (guest_private[k]) begin
      if (walks_of(guest_private[k]) == walked[guest_private[k]]) begin
        fail($sformatf("page %h asid %h vmid %h was not walked again after kind 5", guest_private[k].vpn,
                       guest_private[k].asid, guest_private[k].vmid));
      end
    end
    kept = {guest_global, other_guest};
    foreach (kept[k]) begin
      if (walks_of(kept[k]) != walked[kept[k]]) begin
        fail($sformatf("page %h asid %h vmid %h was walked again, but kind 5 keeps it", kept[k].vpn, kept[k].asid,
                       kept[k].vmid));
      end
    end
    lookup_all(all);
  endtask

  // REPLACEMENT
  // Every stamp is predicted from the fill count alone, and the victim must be the oldest candidate by those ages
  task automatic aging_model_check();
    stlb_model aging;
    page_key_t hot [$];
    int written_step [page_key_t];
    insert_result_t result;
    int fills_per_step;
    int evictions;
    aging = new();
    fills_per_step = int'(aging.epoch);
    evictions = 0;
    for (int fill = 0; fill < 6000; fill++) begin
      page_key_t key;
      int step;
      int expected;
      int expected_age;
      step = fill / fills_per_step;
      if (fill < 64) begin
        key = make_key(8'd1, 16'd1, random_vpn());
        hot.push_back(key);
      end else begin
        key = make_key(8'd2, 16'd2, random_vpn());
      end
      if (aging.now != 8'(step)) begin
        fail($sformatf("aging model: stamp %0d at fill %0d, where %0d fills per step give %0d", aging.now, fill,
                       fills_per_step, step));
      end
      result = aging.insert(key, pages.walk(key));

      // Oldest candidate, then the shallower level, then the lower way
      expected = -1;
      expected_age = -1;
      for (int n = 0; n < aging.candidates; n++) begin
        entry_t e;
        page_key_t owner;
        int age;
        e = aging.candidate_entry[n];
        owner = make_key(e.vmid, e.asid, e.vpn);
        if (!entry_usable(e)) begin
          age = 256;
        end else begin
          age = step - written_step[owner];
          if (e.stamp != 8'(written_step[owner])) begin
            fail($sformatf("aging model: page %h written at step %0d carries stamp %0d at fill %0d", e.vpn,
                           written_step[owner], e.stamp, fill));
          end
        end
        if (expected < 0 || age > expected_age
            || (age == expected_age && aging.candidate_level[n] < aging.candidate_level[expected])
            || (age == expected_age && aging.candidate_level[n] == aging.candidate_level[expected]
                && aging.candidate_way[n] < aging.candidate_way[expected])) begin
          expected = n;
          expected_age = age;
        end
      end
      if (aging.candidates > 0 && aging.victim_candidate != expected) begin
        fail($sformatf("aging model: fill %0d evicted level %0d of way %0d, not the oldest, level %0d of way %0d",
                       fill, aging.candidate_level[aging.victim_candidate], aging.candidate_way[aging.victim_candidate],
                       aging.candidate_level[expected], aging.candidate_way[expected]));
      end
      if (result.evicted) begin
        evictions++;
      end
      written_step[key] = step;

      if (fill >= 64 && fill % 16 == 0) begin
        foreach (hot[k]) begin
          void'(aging.refresh(hot[k]));
          written_step[hot[k]] = (fill + 1) / fills_per_step;
        end
      end
    end
    if (evictions == 0) begin
      fail("aging model: 6,000 fills evicted nothing");
    end
  endtask

  task automatic refresh_case();
    page_key_t old_page;
    page_key_t young_page;
    page_key_t newest;
    page_key_t others [$];
    page_key_t group [$];
    old_page = make_key(8'd11, 16'd1, vpn_in_pair(3, 0, random_vpn()));
    young_page = colliding(old_page, 0, 8'b1100_0000, 0);
    newest = colliding(old_page, 0, 8'b1100_0000, 1);
    single(old_page);
    for (int k = 0; k < 3; k++) begin
      others.push_back(make_key(8'd11, 16'd2, vpn_in_pair(k, 0, random_vpn())));
      single(others[k]);
    end
    single(young_page);

    // Four hits on old stamps fill the refresh queue, and 128 lookups that write nothing let all four through
    group = {old_page, others[0], others[1], others[2]};
    foreach (group[k]) begin
      send(group[k]);
    end
    wait_responses();
    for (int round = 0; round < 3; round++) begin
      page_key_t faulty;
      faulty = mapped_page(8'd12, 16'(round), round, 0, 1'b0, 1'b1);
      for (int k = 0; k < 50; k++) begin
        send(faulty);
      end
      wait_responses();
    end
    foreach (group[k]) begin
      void'(model.refresh(group[k]));
    end
    model.counter_known[CNT_DROPPED_REFRESHES] = 1'b1;
    single(newest);
    group = {old_page, young_page, newest};
    lookup_all(group);
  endtask

  // Refreshes written one at a time through every queue slot, each of which rewrites its own entry alone
  task automatic refresh_slots();
    page_key_t hot [$];
    page_key_t faulty;
    page_key_t bystander;
    logic [35:0] vpn;

    // A page at index 0 of way 0, which no refresh below may touch
    do begin
      vpn = vpn_in_pair(0, 0, random_vpn());
    end while (model.index_for(0, 0, vpn) != 0);
    bystander = make_key(8'd14, 16'd9, vpn);
    single(bystander);
    if (way_of(bystander) != 0) begin
      fail("the page for index 0 did not go to way 0");
    end

    for (int k = 0; k < 6; k++) begin
      hot.push_back(make_key(8'd14, 16'(k), vpn_in_pair(k % 4, 0, random_vpn())));
    end
    write_register(REG_EPOCH, 32'h1);
    lookup_all(hot);
    faulty = mapped_page(8'd15, 16'd0, 1, 0, 1'b0, 1'b1);
    foreach (hot[k]) begin
      // Lookups that write nothing, so that the next refresh is due at once
      for (int n = 0; n < 40; n++) begin
        send(faulty);
      end
      wait_responses();

      // The refresh is written after the result of the lookup behind it
      send(hot[k]);
      send(faulty);
      wait_responses();
      void'(model.refresh(hot[k]));
      single(hot[k]);
    end
    single(bystander);
    invalidate(4, 36'h0, 16'h0, 8'h0);
  endtask

  task automatic multi_hit_case();
    page_key_t small_page;
    page_key_t covering;
    logic [35:0] base;
    small_page = mapped_page(8'd13, 16'd1, 0, 0);
    single(small_page);
    base = small_page.vpn & ~size_mask(2);
    void'(pages.map(8'd13, 16'd1, base, 2, 1'b0, 1'b0, cycle));
    covering = make_key(8'd13, 16'd1, base | ((small_page.vpn + 36'd9) & size_mask(2)));
    single(covering);
    single(small_page);
    single(small_page);
    single(covering);
  endtask

  task automatic test_replacement();
    page_key_t a;
    page_key_t b;
    page_key_t c;
    page_key_t d;
    page_key_t e;
    page_key_t f;
    page_key_t group [$];
    page_key_t dense [$];
    page_key_t stream_page;
    page_key_t va1;
    page_key_t va2;
    page_key_t va3;
    logic [35:0] base;

    aging_model_check();
    strict_mode = 1'b1;
    refresh_slots();
    write_register(REG_EPOCH, 32'h0);

    // Three pages with equal roots in both ways of pair 1
    a = make_key(8'd5, 16'd1, vpn_in_pair(1, 0, random_vpn()));
    b = colliding(a, 0, 8'b0000_1100, 0);
    c = colliding(a, 0, 8'b0000_1100, 1);
    single(a);
    single(b);
    single(c);
    group = {a, b, c};
    lookup_all(group);
    lookup_all(group);

    // A move along a chain keeps all three pages
    d = make_key(8'd6, 16'd2, vpn_in_pair(2, 0, random_vpn()));
    e = colliding(d, 0, 8'b0001_0000, 0);
    if (model.index_for(5, 0, e.vpn) == model.index_for(5, 0, d.vpn)) begin
      e = colliding(d, 0, 8'b0001_0000, 1);
    end
    f = colliding(e, 0, 8'b0011_0000, 0);
    single(d);
    single(e);
    single(f);
    group = {d, e, f};
    lookup_all(group);

    // One page streamed while its fill is inserted is walked once
    stream_page = new_page(8'd6, 16'd7);
    walker_delay_min = 30;
    walker_delay_max = 30;
    for (int k = 0; k < 150; k++) begin
      send(stream_page);
    end
    wait_settled();
    expect_walks(stream_page, 1);
    walker_delay_min = 20;
    walker_delay_max = 60;

    // Two walks of one 2 MB page, where the second fill updates the first copy in place
    walker_auto = 1'b0;
    base = vpn_in_pair(3, 2, random_vpn());
    void'(pages.map(8'd7, 16'd3, base, 2, 1'b0, 1'b0, cycle));
    va1 = make_key(8'd7, 16'd3, base | 36'd11);
    va2 = make_key(8'd7, 16'd3, base | 36'd200);
    va3 = make_key(8'd7, 16'd3, base | 36'd400);
    send(va1);
    send(va2);
    wait_walks(2);
    void'(release_fill(walker_held[0].tag));
    idle(60);
    if (model.pending_requests() != 0) begin
      fail("the 2 MB fill did not answer the waiting request of the other page it covers");
    end
    release_all_fills();
    walker_auto = 1'b1;
    wait_settled();
    group = {va1, va2, va3};
    lookup_all(group);

    // A 4 KB copy under a 2 MB page wins, and the lookup counts as a multi-hit
    multi_hit_case();

    // Refreshed stamps decide the victim
    write_register(REG_EPOCH, 32'h1);
    refresh_case();

    // Dense fill of one pair with aging, then every page looked up once
    commit_ways(8'h03);
    write_register(REG_EPOCH, 32'h4);
    walker_delay_min = 4;
    walker_delay_max = 12;
    for (int k = 0; k < 400; k++) begin
      int size;
      size = (k % 7 == 0) ? 1 : ((k % 23 == 0) ? 2 : 0);
      dense.push_back(make_key(8'(8 + k % 3), 16'(k % 5), vpn_in_pair(0, size, random_vpn())));
      if (size != 0) begin
        void'(pages.map(dense[k].vmid, dense[k].asid, dense[k].vpn, size, 1'b0, 1'b0, cycle));
      end
    end
    lookup_all(dense);

    // Walks now fault, so the lookups below leave the array as it is
    foreach (dense[k]) begin
      translation_t current;
      current = pages.walk(dense[k]);
      void'(pages.map(dense[k].vmid, dense[k].asid, dense[k].vpn, current.size, 1'b0, 1'b1, cycle));
    end
    lookup_all(dense);
    walker_delay_min = 20;
    walker_delay_max = 60;
    commit_ways(8'hFF);
    write_register(REG_EPOCH, 32'h0);
  endtask

  // REGISTERS, KEYS AND WAY ENABLES
  task automatic test_registers();
    page_key_t set [$];
    page_key_t p;
    page_key_t q;
    page_key_t r;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] counts [COUNTERS];
    logic [11:0] unmapped [9];
    longint start;

    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h060, 12'h100, 12'h3FC, 12'h600, 12'h800, 12'hFFC};

    // Reset values and the key table
    check_register(REG_ID);
    check_register(REG_WAY_ENABLE);
    check_register(REG_EPOCH);
    check_register(REG_STATUS);
    check_register(REG_PARITY_INJECT);
    for (int n = 0; n < COUNTERS; n++) begin
      check_register(REG_COUNTER_BASE + 12'(4 * n));
    end
    for (int k = 0; k < 128; k++) begin
      check_register(REG_KEY_BASE + 12'(4 * k));
    end
    foreach (unmapped[k]) begin
      check_register(unmapped[k]);
    end

    // Field widths, read-only registers and partial strobes
    write_register(REG_WAY_ENABLE, 32'h1234_56A5);
    check_register(REG_WAY_ENABLE);
    write_register(REG_EPOCH, 32'hFFFF_FF17);
    check_register(REG_EPOCH);
    write_register(REG_PARITY_INJECT, 32'hFFFF_FFFF);
    check_register(REG_PARITY_INJECT);
    write_register(REG_PARITY_INJECT, 32'h0);
    check_register(REG_PARITY_INJECT);
    write_register(REG_KEY_BASE + 12'h1FC, 32'hFFFF_FFF5);
    check_register(REG_KEY_BASE + 12'h1FC);
    write_register(REG_KEY_BASE + 12'h1F8, 32'h8765_4321);
    check_register(REG_KEY_BASE + 12'h1F8);
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_COUNTER_BASE + 12'h4, 32'h55);
    check_register(REG_ID);
    check_register(REG_STATUS);
    check_register(REG_COUNTER_BASE + 12'h4);
    axi_write(REG_EPOCH, 32'h0000_0099, 4'h1, response);
    if (response != 2'b00) begin
      fail("a write with a partial strobe was not answered OKAY");
    end
    check_register(REG_EPOCH);
    write_register(REG_WAY_ENABLE, 32'hFF);
    write_register(REG_EPOCH, 32'h0);
    check_register(REG_STATUS);

    // Staged keys change nothing until the commit
    strict_mode = 1'b1;
    for (int k = 0; k < 24; k++) begin
      set.push_back(mapped_page(8'(k % 4), 16'(k % 3), k % 4, k % 4 == 3 ? 1 : k % 3));
    end
    lookup_all(set);
    lookup_all(set);
    for (int k = 0; k < 64; k++) begin
      write_register(REG_KEY_BASE + 12'(8 * k), $urandom);
      write_register(REG_KEY_BASE + 12'(8 * k + 4), $urandom);
    end
    lookup_all(set);
    check_register(REG_KEY_BASE + 12'h088);

    // A COMMIT write with bit 0 clear starts no commit
    write_register(REG_WAY_ENABLE, 32'hF7);
    start = cycle;
    write_register(REG_COMMIT, 32'hFFFF_FFFE);
    if (cycle - start > 64) begin
      fail($sformatf("a COMMIT write with bit 0 clear was answered after %0d cycles, as a commit", cycle - start));
    end
    check_register(REG_STATUS);
    lookup_all(set);

    // Commit with way 3 disabled, after which everything misses once and then hits under the new keys
    commit_ways(8'hF7);
    lookup_all(set);
    lookup_all(set);
    invalidate(0, set[1].vpn, set[1].asid, set[1].vmid);
    invalidate(1, set[6].vpn, 16'h0, set[6].vmid);
    lookup_all(set);
    lookup_all(set);

    // A page of pair {2,3} whose way 2 root is taken must still go to way 2
    q = make_key(8'd9, 16'd9, vpn_in_pair(1, 0, random_vpn()));
    p = colliding(q, 0, 8'b0000_0100, 0);
    single(q);
    single(p);
    single(p);
    single(p);
    single(q);
    set.delete();
    set = {p, q};
    lookup_all(set);

    // A pair with both ways disabled answers fills and keeps nothing
    commit_ways(8'h3F);
    r = make_key(8'd9, 16'd1, vpn_in_pair(3, 0, random_vpn()));
    single(r);
    single(r);
    expect_walks(r, 2);
    single(p);

    // Counter clear
    check_counters();
    for (int n = 0; n < COUNTERS; n++) begin
      read_register(REG_COUNTER_BASE + 12'(4 * n), counts[n]);
    end
    write_register(REG_COUNTER_CLEAR, 32'h41);
    for (int n = 0; n < COUNTERS; n++) begin
      read_register(REG_COUNTER_BASE + 12'(4 * n), data);
      if ((n == 0 || n == 6) ? data != 0 : data != counts[n]) begin
        fail($sformatf("counter %0d reads %0d after clearing counters 0 and 6", n, data));
      end
    end
    write_register(REG_COUNTER_CLEAR, 32'hFF);
    sum_known = 1'b1;
    check_counters();

    // First transfers after a long idle period
    idle(1500);
    check_register(REG_STATUS);
    single(p);
    invalidate(0, p.vpn, p.asid, p.vmid);
    single(p);
    commit_ways(8'hFF);

    kind5_with_commit(1'b0);
    kind5_with_commit(1'b1);
    disabled_ways();
  endtask

  // With every way disabled a lookup reads nothing, and it must still miss, walk once and be answered
  task automatic disabled_ways();
    page_key_t p;
    page_key_t probes [4];
    logic [7:0] masks [3];
    longint start;

    walker_delay_min = 4;
    walker_delay_max = 8;
    commit_ways(8'h00);
    p = mapped_page(8'd1, 16'd1, $urandom_range(3), 0);
    send(p);
    start = cycle;
    while (l1_presenting || l1_queue.size() > 0 || requests_of(p) > 0) begin
      @(negedge clk);
      if (cycle > start + 400) begin
        fail($sformatf("with WAY_ENABLE = 0x00 a lookup waits %0d cycles unanswered after %0d walks", cycle - start,
                       walks_of(p)));
      end
    end
    wait_settled();
    expect_walks(p, 1);
    single(p);
    expect_walks(p, 2);

    // Masks that leave some pairs without an enabled way
    masks = '{8'h01, 8'hC3, 8'h24};
    foreach (masks[m]) begin
      commit_ways(masks[m]);
      for (int pair = 0; pair < 4; pair++) begin
        probes[pair] = mapped_page(8'd2, 16'(m), pair, 0);
        single(probes[pair]);
        single(probes[pair]);
        expect_walks(probes[pair], masks[m][2 * pair +: 2] == 2'b00 ? 2 : 1);
      end
    end
    commit_ways(8'hFF);
    walker_delay_min = 20;
    walker_delay_max = 60;
  endtask

  // Kind 5 taken while a commit is pending, or a commit written during a kind 5 scan
  task automatic kind5_with_commit(bit scan_first);
    page_key_t all [$];
    page_key_t removed [$];
    page_key_t none [$];
    logic [1:0] response;
    longint start;
    longint commit_done;
    longint acks_before;
    string what;

    what = scan_first ? "commit written during a kind 5 scan" : "kind 5 taken while a commit is pending";
    kind5_pages(8'd30, 8'd31);
    all = {guest_private, guest_global, other_guest};
    lookup_all(all);
    lookup_all(all);
    foreach (guest_private[k]) begin
      remap(guest_private[k]);
    end
    acks_before = acks_seen;
    if (scan_first) begin
      fork
        invalidate(5, 36'h0, 16'd41, 8'd30);
      join_none
      while (!inv_outstanding) begin
        @(negedge clk);
      end
      idle(20);
    end
    start = cycle;
    fork
      begin
        axi_write(REG_COMMIT, 32'h1, 4'hF, response);
        commit_done = cycle;
      end
      begin
        while (axi_write_accepted_cycle < start) begin
          @(negedge clk);
        end
        l1_closed_from = axi_write_accepted_cycle + 8;
        l1_closed_to = axi_write_accepted_cycle + 256;
        if (!scan_first) begin
          invalidate(5, 36'h0, 16'd40, 8'd30);
        end
      end
    join
    if (response != 2'b00) begin
      fail($sformatf("%s: the commit answered %b", what, response));
    end
    while (acks_seen == acks_before) begin
      @(negedge clk);
      if (cycle > start + 5000) begin
        fail($sformatf("%s: kind 5 was never acked", what));
      end
    end
    if (trace) begin
      $display("%0d %s: commit taken at %0d and answered at %0d, kind 5 taken at %0d and acked at %0d", cycle, what,
               axi_write_accepted_cycle, commit_done, inv_accepted_cycle, last_ack_cycle);
    end
    if (scan_first && last_ack_cycle > commit_done) begin
      fail($sformatf("%s: the commit ended at cycle %0d, before the scan it waits for was acked at %0d", what,
                     commit_done, last_ack_cycle));
    end
    wait_settled();
    removed = {guest_private, other_guest};
    first_keys(guest_global, removed);
    judge_removal(removed, none, what);
  endtask

  // PARITY
  task automatic test_parity();
    page_key_t p;
    page_key_t a;
    page_key_t b;
    page_key_t c;
    page_key_t group [$];

    strict_mode = 1'b1;
    write_register(REG_EPOCH, 32'h0);
    for (int inject = 1; inject < 4; inject++) begin
      p = new_page(8'd3, 16'(inject));
      write_register(REG_PARITY_INJECT, 32'(inject));
      check_register(REG_PARITY_INJECT);
      single(p);
      check_register(REG_PARITY_INJECT);
      single(p);
      single(p);
      expect_walks(p, 2);
    end
    check_counters();

    // A parity-failed entry ranks as invalid in the candidate walk
    model.counter_known[CNT_PARITY_ERRORS] = 1'b0;
    a = make_key(8'd4, 16'd4, vpn_in_pair(2, 0, random_vpn()));
    b = colliding(a, 0, 8'b0011_0000, 0);
    c = colliding(a, 0, 8'b0011_0000, 1);
    write_register(REG_PARITY_INJECT, 32'h1);
    single(a);
    single(b);
    group = {b, a};
    lookup_all(group);
    single(c);
    group = {a, b, c};
    lookup_all(group);

    // A lookup counts and writes invalid every failed entry it reads
    parity_pair_case();
    parity_two_pairs_case();
    parity_one_way_case(2);
    parity_one_way_case(5);
    parity_many_ways_case();
    parity_same_entry_case();

    // Results that come while a commit or a BIST run drains the pipeline
    parity_commit_case();
    parity_bist_case();

    // Array writes between a lookup's read and its result
    for (int offset = 1; offset <= 20; offset++) begin
      parity_other_write_case(offset);
    end
    for (int way = 0; way < WAYS; way++) begin
      parity_refill_case(way);
    end
  endtask

  // Way that holds the entry of a page, a parity-failed one too
  function automatic int way_of(page_key_t key);
    for (int w = 0; w < WAYS; w++) begin
      entry_t e;
      e = model.array[w][model.index_for(w, 0, key.vpn)];
      if (e.valid && e.size == 0 && e.vpn == key.vpn && e.vmid == key.vmid && e.asid == key.asid) begin
        return w;
      end
    end
    return -1;
  endfunction

  // Inserts a 4 KB page with a parity error, which must land in the given way
  task automatic place_failed(page_key_t key, int way);
    write_register(REG_PARITY_INJECT, 32'h1);
    single(key);
    if (way_of(key) != way) begin
      fail($sformatf("parity-failed page %h went to way %0d instead of way %0d", key.vpn, way_of(key), way));
    end
  endtask

  function automatic int failed_reads(page_key_t key);
    probe_result_t result;
    result = model.probe(key, 1'b0);
    return result.parity_entries;
  endfunction

  // Unmapped page that shares the root of a page in one way and reads exactly one failed entry
  function automatic page_key_t failed_reader(page_key_t key, int way);
    page_key_t reader;
    for (int skip = 0; skip < 8; skip++) begin
      reader = colliding(key, 0, 8'(1 << way), skip);
      if (failed_reads(reader) == 1) begin
        void'(pages.map(reader.vmid, reader.asid, reader.vpn, 0, 1'b0, 1'b1, cycle));
        return reader;
      end
    end
    fail($sformatf("no page found that shares the root of page %h in way %0d alone", key.vpn, way));
    return reader;
  endfunction

  // Page that shares the root of a page in one way of its pair and not in the other
  function automatic page_key_t sharing_root(page_key_t key, int way);
    page_key_t other;
    for (int skip = 0; skip < 8; skip++) begin
      other = colliding(key, 0, 8'(1 << way), skip);
      if (model.index_for(way ^ 1, 0, other.vpn) != model.index_for(way ^ 1, 0, key.vpn)) begin
        return other;
      end
    end
    fail($sformatf("no page found that shares the root of page %h in way %0d alone", key.vpn, way));
    return other;
  endfunction

  task automatic parity_delta(ref logic [31:0] last, input int expected, input string what);
    logic [31:0] value;
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), value);
    if (value - last != 32'(expected)) begin
      fail($sformatf("parity_errors rose by %0d after %s, expected %0d", value - last, what, expected));
    end
    last = value;
  endtask

  // Failed entries in both ways of one pair, read by one lookup
  task automatic parity_pair_case();
    page_key_t g;
    page_key_t first;
    page_key_t second;
    page_key_t q;
    logic [31:0] errors;
    int pair;

    invalidate(4, 36'h0, 16'h0, 8'h0);
    pair = $urandom_range(3);
    g = make_key(8'd6, 16'd6, vpn_in_pair(pair, 0, random_vpn()));
    first = sharing_root(g, 2 * pair + 1);
    second = sharing_root(g, 2 * pair);
    single(g);
    place_failed(first, 2 * pair);
    place_failed(second, 2 * pair + 1);

    // The indexes are linear in the page number, so q reads the positions of first and second
    q = make_key(8'd6, 16'd6, g.vpn ^ first.vpn ^ second.vpn);
    if (failed_reads(q) != 2) begin
      fail("the page built from three others does not read both failed entries");
    end
    map_fault(q, 0);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors);
    single(q);
    parity_delta(errors, 2, "a lookup that read failed entries in both ways of a pair");
    single(q);
    parity_delta(errors, 0, "a second lookup of the same positions");
  endtask

  // Failed entries in two pairs, read by lookups on consecutive edges
  task automatic parity_two_pairs_case();
    page_key_t a;
    page_key_t b;
    page_key_t readers [$];
    logic [31:0] errors;

    invalidate(4, 36'h0, 16'h0, 8'h0);
    a = make_key(8'd7, 16'd7, vpn_in_pair(0, 0, random_vpn()));
    b = make_key(8'd7, 16'd7, vpn_in_pair(2, 0, random_vpn()));
    place_failed(a, 0);
    place_failed(b, 4);
    readers.push_back(failed_reader(a, 0));
    readers.push_back(failed_reader(b, 4));
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors);
    accept_cycles.delete();
    accept_recording = 1'b1;
    lookup_all(readers);
    accept_recording = 1'b0;
    if (accept_cycles.size() != 2 || accept_cycles[1] != accept_cycles[0] + 1) begin
      fail("the two lookups of failed entries in two pairs were not taken at consecutive edges");
    end
    parity_delta(errors, 2, "lookups on consecutive edges that read failed entries in two pairs");
    lookup_all(readers);
    parity_delta(errors, 0, "lookups of the same positions again");
  endtask

  // Failed entries at distinct indexes of one way, placed by lookups that read no other failed entry
  task automatic place_failed_group(int way, int count, logic [7:0] vmid, ref page_key_t placed [$]);
    for (int n = 0; n < count; n++) begin
      page_key_t key;
      bit taken;
      do begin
        key = make_key(vmid, 16'(vmid), vpn_in_pair(way / 2, 0, random_vpn()));
        taken = failed_reads(key) != 0;
        foreach (placed[k]) begin
          taken |= model.index_for(way, 0, key.vpn) == model.index_for(way, 0, placed[k].vpn);
        end
      end while (taken);
      place_failed(key, way);
      placed.push_back(key);
    end
  endtask

  // Unmapped pages that share the root of a page in one way and read exactly one failed entry
  function automatic void failed_readers(page_key_t key, int way, int count, ref page_key_t readers [$]);
    for (int skip = 0; skip < 16 && count > 0; skip++) begin
      page_key_t reader;
      reader = colliding(key, 0, 8'(1 << way), skip);
      if (failed_reads(reader) == 1) begin
        void'(pages.map(reader.vmid, reader.asid, reader.vpn, 0, 1'b0, 1'b1, cycle));
        readers.push_back(reader);
        count--;
      end
    end
    if (count > 0) begin
      fail($sformatf("too few pages share the root of page %h in way %0d alone", key.vpn, way));
    end
  endfunction

  // The first two lookups must be taken at consecutive edges, while later ones may wait for invalid writes
  task automatic read_back_to_back(page_key_t readers [$], string what);
    accept_cycles.delete();
    accept_recording = 1'b1;
    lookup_all(readers);
    accept_recording = 1'b0;
    if (accept_cycles.size() != readers.size() || accept_cycles[1] != accept_cycles[0] + 1) begin
      fail($sformatf("the first two %s were not taken at consecutive edges", what));
    end
  endtask

  // Failed entries at several indexes of one way, read back to back
  task automatic parity_one_way_case(int count);
    page_key_t placed [$];
    page_key_t readers [$];
    logic [31:0] errors;
    string what;

    what = $sformatf("lookups of failed entries at %0d indexes of one way", count);
    invalidate(4, 36'h0, 16'h0, 8'h0);
    place_failed_group(2, count, 8'd8, placed);
    foreach (placed[k]) begin
      readers.push_back(failed_reader(placed[k], 2));
    end
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors);
    read_back_to_back(readers, what);
    parity_delta(errors, count, what);
    lookup_all(readers);
    parity_delta(errors, 0, {"later ", what});
  endtask

  // Failed entries in three ways at once, read back to back with the ways interleaved
  task automatic parity_many_ways_case();
    page_key_t way0 [$];
    page_key_t way4 [$];
    page_key_t way6 [$];
    page_key_t readers [$];
    page_key_t order [$];
    logic [31:0] errors;

    invalidate(4, 36'h0, 16'h0, 8'h0);
    place_failed_group(0, 2, 8'd9, way0);
    place_failed_group(4, 2, 8'd9, way4);
    place_failed_group(6, 1, 8'd9, way6);
    order = {way0[0], way4[0], way0[1], way6[0], way4[1]};
    foreach (order[k]) begin
      readers.push_back(failed_reader(order[k], way_of(order[k])));
    end
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors);
    read_back_to_back(readers, "lookups of failed entries in ways 0, 4 and 6");
    parity_delta(errors, 5, "lookups of five failed entries in ways 0, 4 and 6");
    lookup_all(readers);
    parity_delta(errors, 0, "later lookups of the same five positions");
  endtask

  // One failed entry read by two lookups back to back
  task automatic parity_same_entry_case();
    page_key_t a;
    page_key_t readers [$];
    logic [31:0] errors;

    invalidate(4, 36'h0, 16'h0, 8'h0);
    a = make_key(8'd10, 16'd10, vpn_in_pair(3, 0, random_vpn()));
    place_failed(a, 6);
    failed_readers(a, 6, 2, readers);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors);
    read_back_to_back(readers, "lookups of one failed entry");
    parity_delta(errors, 1, "two lookups on consecutive edges that read one failed entry");
    lookup_all(readers);
    parity_delta(errors, 0, "later lookups of that position");
  endtask

  // Failed entries read by lookups taken at the edge of a COMMIT write and the edge after
  task automatic parity_commit_case();
    page_key_t placed [$];
    page_key_t readers [$];
    logic [31:0] errors;
    logic [1:0] response;
    longint commit_edge;
    int expected;

    invalidate(4, 36'h0, 16'h0, 8'h0);
    place_failed_group(0, 1, 8'd11, placed);
    place_failed_group(4, 1, 8'd11, placed);
    readers.push_back(failed_reader(placed[0], 0));
    readers.push_back(failed_reader(placed[1], 4));
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors);

    // From a negedge whose next edge has no AXI phase, axi_write presents the write two negedges later, so it is
    // taken four edges on
    do begin
      @(negedge clk);
    end while (clk_axi_en);
    commit_edge = cycle + 4;
    l1_hold_until = commit_edge - 1;
    foreach (readers[k]) begin
      send(readers[k]);
    end
    accept_cycles.delete();
    accept_recording = 1'b1;
    axi_write(REG_COMMIT, 32'h1, 4'hF, response);
    accept_recording = 1'b0;
    if (response != 2'b00) begin
      fail($sformatf("commit answered %b", response));
    end
    if (axi_write_accepted_cycle != commit_edge || accept_cycles.size() == 0 || accept_cycles[0] != commit_edge) begin
      fail($sformatf("COMMIT taken at cycle %0d and the first lookup at %0d, both intended for edge %0d",
                     axi_write_accepted_cycle, accept_cycles.size() > 0 ? accept_cycles[0] : -1, commit_edge));
    end

    // A lookup taken after the commit reads the cleared array
    expected = 0;
    foreach (accept_cycles[k]) begin
      expected += accept_cycles[k] <= commit_edge + 8;
    end
    wait_settled();
    parity_delta(errors, expected, $sformatf("%0d lookups of failed entries taken as a commit began", expected));
  endtask

  // Lookups presented from Update-DR of a BIST request, counting those taken before the run closed the port
  task automatic bist_stream(page_key_t stream [$], output int taken);
    logic [3:0] captured;
    logic [10:0] status;
    longint update_edge;
    bit tdo;

    bist_run(1'b0);
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b0, tdo);
    update_edge = cycle;
    accept_cycles.delete();
    accept_recording = 1'b1;
    foreach (stream[k]) begin
      send(stream[k]);
    end
    tap_step(1'b0, 1'b0, tdo);
    l1_closed_from = update_edge + 40;
    l1_closed_to = update_edge + 10000;
    walker_closed_from = update_edge + 40;
    walker_closed_to = update_edge + 10000;
    while (cycle < update_edge + 40) begin
      @(negedge clk);
    end
    l1_queue.delete();
    accept_recording = 1'b0;
    taken = accept_cycles.size();
    model.flush_array();
    wait_settled();
    bist_status(status);
    if (status != 11'h003) begin
      fail($sformatf("MBIST_STATUS reads %h after a run requested during a stream of lookups", status));
    end
  endtask

  // Failed entries read by the last lookups before a BIST run closes the port, found by a first run with hits alone
  task automatic parity_bist_case();
    page_key_t hit_page;
    page_key_t placed [$];
    page_key_t readers [$];
    page_key_t stream [$];
    logic [31:0] errors;
    int last_open;
    int taken;
    int expected;

    hit_page = new_page(8'd12, 16'd12);
    single(hit_page);
    repeat (40) begin
      stream.push_back(hit_page);
    end
    bist_stream(stream, last_open);
    if (last_open < 8 || last_open > 36) begin
      fail($sformatf("%0d lookups of a stream were taken before a BIST run closed the port", last_open));
    end

    for (int pair = 0; pair < 4; pair++) begin
      place_failed_group(2 * pair, 1, 8'd13, placed);
    end
    foreach (placed[k]) begin
      readers.push_back(failed_reader(placed[k], 2 * k));
    end
    do begin
      hit_page = new_page(8'd12, 16'd12);
    end while (failed_reads(hit_page) != 0);
    single(hit_page);
    foreach (stream[k]) begin
      stream[k] = hit_page;
    end
    foreach (readers[k]) begin
      stream[last_open - 3 + k] = readers[k];
    end
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors);
    bist_stream(stream, taken);
    if (taken < last_open - 2 || stream[taken - 1] == hit_page) begin
      fail($sformatf("the last of %0d lookups taken before a BIST run was not one of those at places %0d to %0d",
                     taken, last_open - 3, last_open));
    end
    expected = 0;
    for (int k = 0; k < taken; k++) begin
      expected += stream[k] != hit_page;
    end
    parity_delta(errors, expected, $sformatf("%0d lookups of failed entries taken as a BIST run began", expected));
  endtask

  // Walk of a page held back from the walker
  task automatic hold_walk(page_key_t key, output walk_item_t held);
    walker_auto = 1'b0;
    send(key);
    wait_walks(1);
    held = walker_held.pop_front();
    walker_auto = 1'b1;
  endtask

  // Fill of a held walk taken at an idle edge, and a lookup presented for offset edges later or earlier
  task automatic fill_then_lookup(walk_item_t held, page_key_t looked_up, int offset, output longint fill_edge,
                                  output longint lookup_edge);
    idle(20);
    fill_edge = cycle + 4;
    held.due = fill_edge - 1;
    walker_due.push_back(held);
    l1_hold_until = fill_edge + offset - 1;
    accept_cycles.delete();
    accept_recording = 1'b1;
    send(looked_up);
    while (accept_cycles.size() == 0) begin
      @(negedge clk);
      if (cycle > fill_edge + 2000) begin
        fail($sformatf("lookup presented %0d edges after a fill was never taken", offset));
      end
    end
    accept_recording = 1'b0;
    lookup_edge = accept_cycles[0];
    while (cycle <= fill_edge) begin
      @(negedge clk);
    end
    if (fill_accepted_cycle != fill_edge) begin
      fail($sformatf("fill taken at cycle %0d, intended for edge %0d", fill_accepted_cycle, fill_edge));
    end
    wait_settled();
  endtask

  // A fill of another pair writes the array between the lookup's read and its result
  task automatic parity_other_write_case(int offset);
    page_key_t a;
    page_key_t reader;
    page_key_t other;
    walk_item_t held;
    logic [31:0] errors;
    longint fill_edge;
    longint lookup_edge;
    string what;
    int pair;

    invalidate(4, 36'h0, 16'h0, 8'h0);
    pair = offset % 4;
    a = make_key(8'd14, 16'(offset), vpn_in_pair(pair, 0, random_vpn()));
    place_failed(a, 2 * pair);
    reader = failed_reader(a, 2 * pair);
    do begin
      other = make_key(8'd14, 16'(offset), vpn_in_pair((pair + 2) % 4, 0, random_vpn()));
    end while (failed_reads(other) != 0);
    hold_walk(other, held);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), errors);
    fill_then_lookup(held, reader, offset, fill_edge, lookup_edge);
    what = $sformatf("a lookup of a failed entry taken %0d edges after a fill in another pair", lookup_edge - fill_edge);
    if (trace) begin
      $display("%0d parity: %s", cycle, what);
    end
    parity_delta(errors, 1, what);
    single(reader);
    parity_delta(errors, 0, {"a lookup that followed ", what});
  endtask

  // A fill that rewrites a failed entry's position in one way, and a second lookup of the filled page taken from
  // 2 edges before the fill to 16 edges after it. A lookup that read the failed entry before the rewrite is
  // answered from the held fill, and counts the entry only when its result came before the rewrite.
  task automatic parity_refill_case(int way);
    page_key_t a;
    page_key_t refill;
    page_key_t occupant;
    walk_item_t held;
    logic [31:0] old_counts [3];
    logic [31:0] new_counts [3];
    logic [31:0] errors;
    longint fill_edge;
    longint lookup_edge;
    int counted;
    int merged;
    int from_array;
    int counted_at [int];
    int last_read;

    invalidate(4, 36'h0, 16'h0, 8'h0);
    last_read = -100;
    for (int offset = -2; offset <= 16; offset++) begin
      a = make_key(8'd15, 16'(32 * way + offset + 2), vpn_in_pair(way / 2, 0, random_vpn()));

      // In an odd way a valid entry holds the even root, so that the failed entry and the fill both go to the odd way
      if (way % 2 == 1) begin
        occupant = sharing_root(a, way - 1);
        single(occupant);
        if (way_of(occupant) != way - 1) begin
          fail($sformatf("page %h went to way %0d instead of way %0d", occupant.vpn, way_of(occupant), way - 1));
        end
        refill = colliding(a, 0, 8'(3 << (way - 1)), 0);
      end else begin
        refill = colliding(a, 0, 8'(1 << way), 0);
      end

      // The failed entry is placed after the first lookup of the refilling page, which would otherwise count it
      hold_walk(refill, held);
      write_register(REG_PARITY_INJECT, 32'h1);
      send(a);
      while (l1_queue.size() > 0 || l1_presenting || requests_of(a) > 0) begin
        @(negedge clk);
      end
      idle(100);
      if (way_of(a) != way) begin
        fail($sformatf("parity-failed page %h went to way %0d instead of way %0d", a.vpn, way_of(a), way));
      end

      read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), old_counts[0]);
      read_register(REG_COUNTER_BASE + 12'(4 * CNT_HITS), old_counts[1]);
      read_register(REG_COUNTER_BASE + 12'(4 * CNT_MISSES), old_counts[2]);
      fill_then_lookup(held, refill, offset, fill_edge, lookup_edge);
      read_register(REG_COUNTER_BASE + 12'(4 * CNT_PARITY_ERRORS), new_counts[0]);
      read_register(REG_COUNTER_BASE + 12'(4 * CNT_HITS), new_counts[1]);
      read_register(REG_COUNTER_BASE + 12'(4 * CNT_MISSES), new_counts[2]);
      counted = int'(new_counts[0] - old_counts[0]);
      from_array = int'(new_counts[1] - old_counts[1]);
      merged = int'(new_counts[2] - old_counts[2]);
      if (trace) begin
        $display("%0d parity: lookup %0d edges after a refill in way %0d, counted %0d, hit %0d, merged %0d",
                 cycle, lookup_edge - fill_edge, way, counted, from_array, merged);
      end
      if (counted > 1 || from_array + merged != 1 || (from_array == 1 && counted == 1)) begin
        fail($sformatf("lookup %0d edges after a refill in way %0d counted %0d entries, %0d hits, %0d merges",
                       lookup_edge - fill_edge, way, counted, from_array, merged));
      end
      if (merged == 1) begin
        counted_at[int'(lookup_edge - fill_edge)] = counted;
        if (lookup_edge - fill_edge > last_read) begin
          last_read = int'(lookup_edge - fill_edge);
        end
      end

      // The new entry must survive any invalid write of the failed one
      errors = new_counts[0];
      single(refill);
      parity_delta(errors, 0, $sformatf("a lookup of a page written over a failed entry in way %0d", way));

      // The refilled page and the occupant are removed by VA, which leaves the array empty for the next offset
      invalidate(0, refill.vpn, refill.asid, refill.vmid);
      if (way % 2 == 1) begin
        invalidate(0, occupant.vpn, occupant.asid, occupant.vmid);
      end
    end

    // A lookup's result comes three cycles after its array read, and the last lookup that read the failed entry
    // had its slot just before the rewrite. The rewrite therefore fell between the read and the result of that
    // lookup and of the two taken before it.
    if (last_read < 0 || !counted_at.exists(last_read - 2)) begin
      fail($sformatf("no lookup read a failed entry in way %0d two edges before the last that read it", way));
    end
    for (int edges = last_read - 2; edges <= last_read; edges++) begin
      if (counted_at.exists(edges) && counted_at[edges] != 0) begin
        fail($sformatf("lookup %0d edges after a refill in way %0d counted the entry rewritten before its result",
                       edges, way));
      end
    end
  endtask

  // WALKER PROTOCOL
  task automatic test_walker();
    page_key_t f;
    page_key_t q;
    page_key_t other;
    page_key_t group [$];
    translation_t data;
    int tag;

    strict_mode = 1'b1;
    write_register(REG_EPOCH, 32'h0);

    // Faulted walks answer hit = 0 and insert nothing
    f = mapped_page(8'd2, 16'd2, 1, 0, 1'b0, 1'b1);
    send(f);
    send(f);
    wait_settled();
    single(f);
    expect_walks(f, 2);

    // Fills with a free tag, another key, or a second time
    walker_auto = 1'b0;
    q = new_page(8'd2, 16'd5);
    other = new_page(8'd2, 16'd6);
    send(q);
    wait_walks(1);
    tag = walker_held[0].tag;
    data = walker_held[0].data;
    send_fill((tag + 5) % TAGS, q, data);
    send_fill(tag, other, data);
    idle(40);
    if (model.pending_requests() != 1) begin
      fail("a fill with a wrong tag or key answered the request");
    end
    void'(release_fill(tag));
    idle(3);
    send_fill(tag, q, data);
    wait_settled();
    if (fills_bad_seen != 3) begin
      fail($sformatf("%0d bad fills seen instead of 3", fills_bad_seen));
    end

    // Merged misses and fills out of order
    walker_auto = 1'b0;
    group.delete();
    for (int k = 0; k < 8; k++) begin
      group.push_back(new_page(8'd5, 16'(k)));
    end
    foreach (group[k]) begin
      send(group[k]);
      send(group[k]);
    end
    wait_walks(8);
    idle(20);
    for (int k = 7; k >= 0; k--) begin
      void'(release_fill(walker_held[k].tag));
      idle(3);
    end
    walker_auto = 1'b1;
    wait_settled();
    foreach (group[k]) begin
      expect_walks(group[k], 1);
    end
    lookup_all(group);

    // Held miss, held ack and random back-pressure on every port
    miss_hold = 1'b1;
    for (int k = 0; k < 4; k++) begin
      send(new_page(8'd6, 16'(k)));
    end
    idle(60);
    miss_hold = 1'b0;
    wait_settled();
    ack_ready_percent = 0;
    fork
      invalidate(3, 36'h0, 16'h0, 8'd6);
    join_none
    idle(600);
    ack_ready_percent = 100;
    wait_settled();
    miss_ready_percent = 40;
    ack_ready_percent = 50;
    rsp_ready_percent = 60;
    for (int k = 0; k < 300; k++) begin
      send(k % 4 == 0 ? new_page(8'd7, 16'(k % 3)) : group[k % 8]);
      if (k == 150) begin
        fork
          invalidate(1, group[3].vpn, 16'h0, group[3].vmid);
        join_none
      end
    end
    wait_settled();
    miss_ready_percent = 100;
    ack_ready_percent = 100;
    rsp_ready_percent = 100;
    lookup_all(group);
  endtask

  // FULL QUEUES, BACK-PRESSURE AND STARVATION
  task automatic test_full();
    page_key_t fresh [$];
    page_key_t hot [$];
    page_key_t p;
    page_key_t starved;
    longint accepted_before;
    longint start;
    longint acks_before;

    strict_mode = 1'b1;
    write_register(REG_EPOCH, 32'h0);

    // Fifteen walks out, then a miss to a new page every cycle
    walker_auto = 1'b0;
    for (int k = 0; k < 35; k++) begin
      fresh.push_back(new_page(8'd1, 16'(k % 7)));
    end
    for (int k = 0; k < 15; k++) begin
      send(fresh[k]);
    end
    wait_walks(15);
    accepted_before = accepted_total;
    start = cycle;
    for (int k = 15; k < 35; k++) begin
      send(fresh[k]);
    end
    idle(120);
    if (accepted_total - accepted_before != 1 || walker_held.size() != 16) begin
      fail($sformatf("with one free miss-queue entry %0d new misses were accepted and %0d walks sent",
                     accepted_total - accepted_before, walker_held.size()));
    end
    while (walker_held.size() > 0 || l1_queue.size() > 0 || model.pending_requests() > 0) begin
      if (walker_held.size() > 0) begin
        void'(release_fill(walker_held[$urandom_range(walker_held.size() - 1)].tag));
      end
      idle(25);
      if (cycle > start + 30000) begin
        fail("misses behind a full miss queue are never answered");
      end
    end
    walker_auto = 1'b1;
    wait_settled();
    foreach (fresh[k]) begin
      expect_walks(fresh[k], 1);
    end

    // Every request ID waiting on one page, then on sixteen pages
    walker_auto = 1'b0;
    p = new_page(8'd2, 16'd2);
    for (int k = 0; k < IDS; k++) begin
      send(p);
    end
    start = cycle;
    while (model.pending_requests() < IDS) begin
      @(negedge clk);
      if (cycle > start + 2000) begin
        fail($sformatf("only %0d of 64 requests to one missing page were accepted", model.pending_requests()));
      end
    end
    idle(20);
    if (walker_held.size() != 1) begin
      fail($sformatf("64 requests to one page caused %0d walks", walker_held.size()));
    end
    release_all_fills();
    wait_responses();
    fresh.delete();
    for (int k = 0; k < 16; k++) begin
      fresh.push_back(new_page(8'd3, 16'(k)));
    end
    for (int k = 0; k < IDS; k++) begin
      send(fresh[k % 16]);
    end
    wait_walks(16, 8000);
    idle(20);
    walker_auto = 1'b1;
    while (walker_held.size() > 0) begin
      void'(release_fill(walker_held[$urandom_range(walker_held.size() - 1)].tag));
      idle(5);
    end
    wait_settled();

    // Response back-pressure, random and then held
    for (int k = 0; k < 12; k++) begin
      hot.push_back(new_page(8'd4, 16'(k)));
    end
    lookup_all(hot);
    rsp_ready_percent = 30;
    for (int k = 0; k < 400; k++) begin
      send(hot[k % 12]);
    end
    idle(200);
    rsp_hold = 1'b1;
    idle(150);
    rsp_hold = 1'b0;
    wait_settled();
    rsp_ready_percent = 100;

    // A miss under continuous hits is answered, and an invalidation behind its fill is acked
    id_reserved[5] = 1'b1;
    walker_delay_min = 40;
    walker_delay_max = 40;
    starved = new_page(8'd4, 16'd77);
    send(starved, 5);
    for (int k = 0; k < 900; k++) begin
      send(hot[k % 12]);
    end
    start = cycle;
    acks_before = acks_seen;
    fork
      begin
        idle(60);
        invalidate(1, random_vpn(), 16'h0, 8'd99);
      end
    join_none
    while (model.requests[5].busy || (l1_presenting && l1_current.id == 5) || acks_seen == acks_before) begin
      @(negedge clk);
      if (l1_queue.size() == 0) begin
        fail("the miss of ID 5 or the invalidation behind its fill waited until the hits stopped");
      end
    end
    wait_settled();
    id_reserved[5] = 1'b0;
    walker_delay_min = 20;
    walker_delay_max = 60;

    // Back-to-back hits during fills and refreshes
    write_register(REG_EPOCH, 32'h1);
    for (int k = 0; k < 600; k++) begin
      send(k % 50 == 0 ? new_page(8'd5, 16'(k)) : hot[k % 12]);
    end
    wait_settled();
  endtask

  // MERGES INTO A HELD FILL
  task automatic test_merge_stream();
    page_key_t streamed;
    page_key_t other;
    longint acks_before;

    strict_mode = 1'b1;
    write_register(REG_EPOCH, 32'h0);

    // Lookups that keep merging into a held fill must not hold back its insertion, a later fill or an ack
    walker_delay_min = 40;
    walker_delay_max = 40;
    streamed = new_page(8'd4, 16'd78);
    other = new_page(8'd4, 16'd79);
    for (int k = 0; k < 900; k++) begin
      send(k == 60 ? other : streamed);
    end
    acks_before = acks_seen;
    fork
      begin
        idle(70);
        invalidate(1, random_vpn(), 16'h0, 8'd99);
      end
    join_none
    while (!requested.exists(other) || requests_of(other) > 0 || acks_seen == acks_before) begin
      @(negedge clk);
      if (l1_queue.size() == 0) begin
        fail("while lookups merged into a held fill, a later fill or the ack behind it waited until they stopped");
      end
    end
    wait_settled();
  endtask

  // MEMORY BIST AND TAP
  task automatic test_mbist();
    page_key_t set [$];
    page_key_t pattern [$];
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [10:0] status;
    logic [31:0] data;
    longint start;
    bit tdo;

    strict_mode = 1'b1;
    write_register(REG_EPOCH, 32'h0);

    // IDCODE after reset, by instruction, BYPASS and an unused code
    check_idcode();
    tap_instruction(IR_IDCODE, captured);
    check_idcode();
    tap_instruction(IR_BYPASS, captured);
    tap_data(9, 64'h0B5, data_out);
    if (data_out[8:0] != {8'hB5, 1'b0}) begin
      fail($sformatf("BYPASS shifts out %h", data_out[8:0]));
    end
    tap_instruction(4'b0110, captured);
    tap_data(5, 64'h13, data_out);
    if (data_out[4:0] != 5'b00110) begin
      fail($sformatf("an unused instruction does not select BYPASS, shifts out %b", data_out[4:0]));
    end
    bist_status(status);
    if (status != 11'h0) begin
      fail($sformatf("MBIST_STATUS reads %h before any run", status));
    end

    // Full run with lookups and walker requests waiting at the closed ports
    for (int k = 0; k < 16; k++) begin
      set.push_back(new_page(8'(k % 3), 16'(k)));
    end
    lookup_all(set);
    bist_run(1'b1);
    start = cycle;
    if (trace) begin
      $display("%0d BIST run requested", start);
    end
    l1_closed_from = start + 12;
    l1_closed_to = start + 10000;
    walker_closed_from = start + 12;
    walker_closed_to = start + 10000;
    idle(12);
    model.flush_array();
    foreach (set[k]) begin
      send(set[k]);
    end
    fork
      invalidate(4, 36'h0, 16'h0, 8'h0);
    join_none
    idle(2000);
    bist_status(status);
    if (status[10] != 1'b1 || status[0] != 1'b0) begin
      fail($sformatf("MBIST_STATUS reads %h during the run", status));
    end
    read_register(REG_STATUS, data);
    if (data[2] != 1'b1) begin
      fail($sformatf("STATUS reads %h while the BIST owns the array", data));
    end
    while (cycle < start + 10400) begin
      @(negedge clk);
    end
    bist_status(status);
    if (status != 11'b000_0000_0011) begin
      fail($sformatf("MBIST_STATUS reads %h after the run", status));
    end
    wait_settled();
    check_register(REG_STATUS);

    // Entries that the last backgrounds would leave must not hit
    pattern.push_back(make_key(8'h0F, 16'h1234, 36'h0_F0F0_0000));
    pattern.push_back(make_key(8'h0F, 16'h0F0F, 36'h0_F0F0_F0F0));
    pattern.push_back(make_key(8'h0F, 16'h0, 36'h0_F0F0_0000 ^ 36'h4_0000));
    pattern.push_back(make_key(8'hF0, 16'hF0F0, 36'hF_0F0F_0F0F));
    lookup_all(pattern);
    lookup_all(set);

    // Abort in the last background, while most words hold its inverse
    bist_run(1'b0);
    bist_run(1'b1);
    start = cycle;
    if (trace) begin
      $display("%0d BIST run requested", start);
    end
    l1_closed_from = start + 12;
    l1_closed_to = start + 8000;
    walker_closed_from = start + 12;
    walker_closed_to = start + 8000;
    idle(12);
    model.flush_array();
    foreach (set[k]) begin
      send(set[k]);
    end
    while (cycle < start + 8260) begin
      @(negedge clk);
    end
    tap_data(1, 64'h0, data_out);
    bist_status(status);
    if (status[0] != 1'b0 || status[10] != 1'b0) begin
      fail($sformatf("MBIST_STATUS reads %h after the abort", status));
    end
    wait_settled();
    lookup_all(pattern);
    lookup_all(set);
    lookup_all(set);

    // TAP reset aborts a run, and the flush follows
    bist_run(1'b1);
    start = cycle;
    if (trace) begin
      $display("%0d BIST run requested", start);
    end
    l1_closed_from = start + 12;
    l1_closed_to = start + 1500;
    idle(12);
    model.flush_array();
    idle(1488);
    #3.3;
    tap_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    #60.0;
    tap_trst_n = 1'b1;
    foreach (set[k]) begin
      send(set[k]);
    end
    wait_settled();
    lookup_all(set);
    check_idcode();
    bist_status(status);
    if (status[10] != 1'b0 || status[0] != 1'b0) begin
      fail($sformatf("MBIST_STATUS reads %h after a TAP reset during the run", status));
    end
    check_register(REG_STATUS);

    // Run requested while a 512-slot scan invalidation holds the array, and withdrawn before the scan ends
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    fork
      invalidate(2, 36'h0, set[1].asid, set[1].vmid);
    join_none
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    start = cycle;
    l1_closed_from = start + 4;
    l1_closed_to = start + 10000;

    // A run withdrawn before its march may leave the array as it was, so hits and misses are both accepted
    model.lose_exactness("BIST run withdrawn before its march");
    foreach (set[k]) begin
      send(set[k]);
    end
    tap_data(1, 64'h0, data_out);
    l1_closed_to = cycle;
    wait_settled();
    bist_status(status);
    if (status[10] != 1'b0 || status[0] != 1'b0) begin
      fail($sformatf("MBIST_STATUS reads %h after a run withdrawn before it began", status));
    end
    check_register(REG_STATUS);
    lookup_all(set);

    kind5_with_bist();
    bist_end_poll();

    // A core reset alone leaves the hand-over toggles in the other state, so the two runs cover both
    trst_after_run(1'b0);
    trst_after_run(1'b1);
  endtask

  // TAP reset after a finished run, from a power-on reset and with or without a core reset alone
  task automatic trst_after_run(bit core_reset_first);
    page_key_t set [$];
    logic [63:0] data_out;
    logic [10:0] status;
    longint start;
    string what;

    what = core_reset_first ? "after a core reset alone" : "without a core reset";
    core_reset(8, 1'b1);
    if (core_reset_first) begin
      core_reset(8);
    end
    bist_run(1'b0);
    bist_run(1'b1);
    start = cycle;
    l1_closed_from = start + 12;
    l1_closed_to = start + 10000;
    walker_closed_from = start + 12;
    walker_closed_to = start + 10000;
    idle(12);
    model.flush_array();
    while (cycle < start + 10400) begin
      @(negedge clk);
    end
    wait_ready(1000);
    bist_status(status);
    if (status != 11'h003) begin
      fail($sformatf("MBIST_STATUS reads %h after a run %s", status, what));
    end

    // Entries written before the TAP reset must still hit after it
    for (int k = 0; k < 4; k++) begin
      set.push_back(new_page(8'd21, 16'(k)));
    end
    lookup_all(set);

    @(negedge clk);
    tap_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    idle(40);
    tap_trst_n = 1'b1;
    repeat (25) begin
      @(posedge tap_tck);
    end
    bist_status(status);
    if (status != 11'h003) begin
      fail($sformatf("MBIST_STATUS reads %h 25 TCK cycles after a TAP reset that followed a run %s", status, what));
    end
    repeat (100) begin
      @(posedge tap_tck);
    end
    tap_data(11, 64'h0, data_out);
    if (data_out[10:0] != 11'h003) begin
      fail($sformatf("MBIST_STATUS reads %h 100 TCK cycles after a first read that followed a TAP reset and a run %s",
                     data_out[10:0], what));
    end
    lookup_all(set);
  endtask

  // MBIST_STATUS polled through the end of a passing run, as a test program reads it
  task automatic bist_end_poll();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [10:0] status;
    longint start;
    int running_reads;

    bist_run(1'b0);
    bist_run(1'b1);
    start = cycle;
    if (trace) begin
      $display("%0d BIST run requested", start);
    end
    l1_closed_from = start + 12;
    l1_closed_to = start + 10000;
    walker_closed_from = start + 12;
    walker_closed_to = start + 10000;
    idle(12);
    model.flush_array();
    tap_instruction(IR_MBIST_STATUS, captured);
    while (cycle < start + 9400) begin
      @(negedge clk);
    end

    // Every capture holds a running status or the final one, and the first without running reads done and pass
    running_reads = 0;
    do begin
      tap_data(11, 64'h0, data_out);
      status = data_out[10:0];
      if (status[10]) begin
        running_reads++;
        if (status[1:0] != 2'b00) begin
          fail($sformatf("MBIST_STATUS reads %h, running with done or pass set", status));
        end
      end
      if (cycle > start + 14000) begin
        fail("MBIST_STATUS still reads running 14,000 cycles after the request");
      end
    end while (status[10]);
    if (status != 11'h003 || running_reads == 0) begin
      fail($sformatf("MBIST_STATUS reads %h at the first capture without running, after %0d running reads", status,
                     running_reads));
    end
    wait_settled();
    check_register(REG_STATUS);
  endtask

  // Kind 5 running at a BIST request, a second one waiting for the flush, and one presented with a TAP reset
  task automatic kind5_with_bist();
    page_key_t all [$];
    logic [3:0] captured;
    logic [10:0] status;
    longint start;
    longint acks_before;
    longint inv_open;
    bit tdo;

    kind5_pages(8'd30, 8'd31);
    all = {guest_private, guest_global, other_guest};
    lookup_all(all);
    lookup_all(all);
    foreach (guest_private[k]) begin
      remap(guest_private[k]);
    end

    // Run requested at Update-DR while the scan holds the array
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    acks_before = acks_seen;
    invalidate(5, 36'h0, 16'd40, 8'd30, 1'b0);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    start = cycle;
    if (trace) begin
      $display("%0d BIST run requested", start);
    end
    l1_closed_from = start + 4;
    l1_closed_to = start + 10000;
    walker_closed_from = start + 12;
    walker_closed_to = start + 10000;
    while (acks_seen == acks_before) begin
      @(negedge clk);
      if (cycle > inv_accepted_cycle + 2000) begin
        fail("kind 5 running at a BIST request was not acked within 2,000 cycles");
      end
    end
    model.flush_array();

    // A second kind 5 and the lookups wait at the closed ports until the flush after the run
    acks_before = acks_seen;
    fork
      invalidate(5, 36'h0, 16'h0, 8'd31);
    join_none
    foreach (all[k]) begin
      send(all[k]);
    end
    do begin
      bist_status(status);
      if (cycle > start + 15000) begin
        fail("the BIST run requested during a kind 5 scan never ended");
      end
    end while (!status[0]);
    if (status != 11'b000_0000_0011) begin
      fail($sformatf("MBIST_STATUS reads %h after a run requested during a kind 5 scan", status));
    end
    wait_settled();
    if (acks_seen == acks_before) begin
      fail("kind 5 presented during a BIST run was never acked");
    end
    lookup_all(all);

    // TAP reset during a run, with kind 5 taken at the first edge after the flush
    bist_run(1'b0);
    bist_run(1'b1);
    start = cycle;
    if (trace) begin
      $display("%0d BIST run requested", start);
    end
    l1_closed_from = start + 12;
    l1_closed_to = start + 1500;
    walker_closed_from = start + 12;
    walker_closed_to = start + 1500;
    idle(12);
    model.flush_array();
    idle(1488);
    #3.3;
    tap_trst_n = 1'b0;
    tap_state = TEST_LOGIC_RESET;
    acks_before = acks_seen;
    fork
      invalidate(5, 36'h0, 16'h0, 8'd30, 1'b0);
      begin
        #60.0;
        tap_trst_n = 1'b1;
      end
    join_none
    inv_open = -1;
    while (inv_open < 0 || acks_seen == acks_before) begin
      @(negedge clk);
      if (inv_open < 0 && ptw_inv_ready) begin
        inv_open = cycle + 1;
      end
      if (cycle > start + 6000) begin
        fail("kind 5 presented with a TAP reset during a BIST run was not taken and acked");
      end
    end
    if (inv_accepted_cycle != inv_open) begin
      fail($sformatf("kind 5 presented with a TAP reset was taken at cycle %0d, but ptw_inv_ready rose for cycle %0d",
                     inv_accepted_cycle, inv_open));
    end
    wait_settled();
    lookup_all(all);
    bist_status(status);
    if (status[10] != 1'b0 || status[0] != 1'b0) begin
      fail($sformatf("MBIST_STATUS reads %h after a TAP reset during the run", status));
    end
  endtask

  // MATCH FIELDS IN EVERY WAY
  task automatic map_fault(page_key_t key, int size);
    void'(pages.map(key.vmid, key.asid, key.vpn & ~size_mask(size), size, 1'b0, 1'b1, cycle));
  endtask

  // Places a page of the given size in the given way, with a blocker in the lower way of the pair when needed
  task automatic place(int way, int size, output page_key_t key, input logic [1:0] inject = 2'b00);
    page_key_t blocker;
    entry_t held;
    // Another random page is tried when an older entry takes a root
    for (int attempt = 0; attempt < 8; attempt++) begin
      key = mapped_page(8'($urandom), 16'($urandom), way / 2, size);
      if (way % 2 == 1) begin
        blocker = colliding(key, size, 8'(1 << (way - 1)), 0);
        void'(pages.map(blocker.vmid, blocker.asid, blocker.vpn & ~size_mask(size), size, 1'b0, 1'b0, cycle));
        single(blocker);
      end
      if (inject != 2'b00) begin
        write_register(REG_PARITY_INJECT, 32'(inject));
      end
      single(key);
      held = model.array[way][model.index_for(way, size, key.vpn)];
      if (held.valid && held.vpn == (key.vpn & ~size_mask(size)) && held.vmid == key.vmid && held.asid == key.asid) begin
        return;
      end
    end
    fail($sformatf("no page of size %0d landed in way %0d in eight attempts", size, way));
  endtask

  task automatic test_ways();
    page_key_t target;
    page_key_t other;
    page_key_t va1;
    page_key_t va2;
    page_key_t va3;
    page_key_t group [$];
    logic [35:0] base;
    logic [31:0] multi_before;
    logic [31:0] multi_after;

    strict_mode = 1'b1;
    write_register(REG_EPOCH, 32'h0);

    // Keys that differ from a present entry in one VMID or ASID bit, or in the page, must miss
    for (int way = 0; way < WAYS; way++) begin
      invalidate(4, 36'h0, 16'h0, 8'h0);
      for (int size = 0; size < 4; size++) begin
        place(way, size, target);
        group.delete();
        group.push_back(target);
        group.push_back(make_key(target.vmid, target.asid, target.vpn ^ 36'($urandom_range(int'(size_mask(size))))));
        for (int b = 0; b < 8; b++) begin
          other = make_key(target.vmid ^ 8'(1 << b), target.asid, target.vpn);
          map_fault(other, size);
          group.push_back(other);
        end
        for (int b = 0; b < 16; b++) begin
          other = make_key(target.vmid, target.asid ^ 16'(1 << b), target.vpn);
          map_fault(other, size);
          group.push_back(other);
        end
        other = colliding(target, size, 8'(1 << way), 0);
        map_fault(other, size);
        group.push_back(other);
        group.push_back(target);
        lookup_all(group);

        // Probes by VA, first of another page at the same index, then of the page itself
        other = colliding(target, size, 8'(1 << way), 1);
        invalidate(1, other.vpn, 16'h0, target.vmid);
        single(target);
        invalidate(0, target.vpn ^ 36'($urandom_range(int'(size_mask(size)))), target.asid, target.vmid);
        single(target);
      end
      check_counters();
    end

    // A parity-failed entry read by an invalidation probe is written invalid, so the next lookup counts nothing
    for (int way = 0; way < WAYS; way++) begin
      invalidate(4, 36'h0, 16'h0, 8'h0);
      place(way, way % 3, target, 2'(1 + way % 3));
      if (way % 2 == 0) begin
        invalidate(0, target.vpn, target.asid, target.vmid);
      end else begin
        invalidate(1, target.vpn, 16'h0, target.vmid);
      end
      single(target);
      single(target);
      check_counters();
    end

    // A second fill of a present page with a new PPN updates the copy in place
    invalidate(4, 36'h0, 16'h0, 8'h0);
    walker_auto = 1'b0;
    base = vpn_in_pair(2, 2, random_vpn());
    void'(pages.map(8'd21, 16'd5, base, 2, 1'b0, 1'b0, cycle));
    va1 = make_key(8'd21, 16'd5, base | 36'd17);
    va2 = make_key(8'd21, 16'd5, base | 36'd260);
    va3 = make_key(8'd21, 16'd5, base | 36'd511);
    send(va1);
    wait_walks(1);
    void'(pages.map(8'd21, 16'd5, base, 2, 1'b0, 1'b0, cycle));
    send(va2);
    wait_walks(2);
    void'(release_fill(walker_held[0].tag));
    idle(60);
    release_all_fills();
    walker_auto = 1'b1;
    wait_settled();
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_MULTI_HITS), multi_before);
    group = {va1, va2, va3, va1, va2, va3};
    lookup_all(group);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_MULTI_HITS), multi_after);
    if (multi_after != multi_before) begin
      fail($sformatf("lookups of a page filled twice counted %0d multi-hits", multi_after - multi_before));
    end
    update_in_upper_way();

    // Misses held at the walker port, with a repeat of the first page
    miss_hold = 1'b1;
    group.delete();
    for (int k = 0; k < 4; k++) begin
      group.push_back(new_page(8'd22, 16'(k)));
    end
    send(group[0]);
    send(group[1]);
    send(group[0]);
    send(group[2]);
    send(group[1]);
    send(group[3]);
    idle(80);
    miss_hold = 1'b0;
    wait_settled();
    foreach (group[k]) begin
      expect_walks(group[k], 1);
    end
    lookup_all(group);
  endtask

  // A second fill of a page whose copy sits in the upper way of its pair, behind a page in the lower root
  task automatic update_in_upper_way();
    page_key_t blocker;
    page_key_t va1;
    page_key_t va2;
    page_key_t group [$];
    logic [35:0] base;
    logic [31:0] multi_before;
    logic [31:0] multi_after;
    entry_t held;

    invalidate(4, 36'h0, 16'h0, 8'h0);
    base = vpn_in_pair(1, 2, random_vpn());
    void'(pages.map(8'd23, 16'd5, base, 2, 1'b0, 1'b0, cycle));
    va1 = make_key(8'd23, 16'd5, base | 36'd40);
    va2 = make_key(8'd23, 16'd5, base | 36'd333);
    blocker = colliding(va1, 2, 8'b0000_0100, 0);
    void'(pages.map(blocker.vmid, blocker.asid, blocker.vpn, 2, 1'b0, 1'b0, cycle));
    single(blocker);
    walker_auto = 1'b0;
    send(va1);
    wait_walks(1);
    void'(pages.map(8'd23, 16'd5, base, 2, 1'b0, 1'b0, cycle));
    send(va2);
    wait_walks(2);
    void'(release_fill(walker_held[0].tag));
    idle(60);
    held = model.array[3][model.index_for(3, 2, base)];
    if (!held.valid || held.vpn != base || held.vmid != 8'd23) begin
      fail("the first fill of the 2 MB page did not go to way 3");
    end
    release_all_fills();
    walker_auto = 1'b1;
    wait_settled();
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_MULTI_HITS), multi_before);
    group = {va1, va2, blocker, va1, va2};
    lookup_all(group);
    read_register(REG_COUNTER_BASE + 12'(4 * CNT_MULTI_HITS), multi_after);
    if (multi_after != multi_before) begin
      fail($sformatf("lookups of a page filled twice in way 3 counted %0d multi-hits", multi_after - multi_before));
    end
  endtask

  // TAP PAUSE STATES AND AXI HANDSHAKES
  // Shifts a data register in two parts, with a stay in Pause-DR between them
  task automatic tap_data_paused(int length, int split, int pause_cycles, logic [63:0] data_in,
                                 output logic [63:0] data_out);
    bit tdo;
    tap_idle();
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int b = 0; b < split; b++) begin
      tap_step(b == split - 1, data_in[b], tdo);
      data_out[b] = tdo;
    end
    repeat (pause_cycles + 1) begin
      tap_step(1'b0, 1'b0, tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (tap_state != SHIFT_DR) begin
      fail($sformatf("TAP model in %s instead of Shift-DR after Exit2-DR", tap_state.name()));
    end
    for (int b = split; b < length; b++) begin
      tap_step(b == length - 1, data_in[b], tdo);
      data_out[b] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction_paused(logic [3:0] code);
    bit tdo;
    tap_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, code[0], tdo);
    tap_step(1'b1, code[1], tdo);
    repeat (3) begin
      tap_step(1'b0, 1'b0, tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, code[2], tdo);
    tap_step(1'b1, code[3], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Leaves Capture-DR for Exit1-DR and Pause-DR, and shifts only after Exit2-DR
  task automatic tap_data_late(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    tap_idle();
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int b = 0; b < length; b++) begin
      tap_step(b == length - 1, data_in[b], tdo);
      data_out[b] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction_late(logic [3:0] code);
    bit tdo;
    logic [3:0] captured;
    tap_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int b = 0; b < 4; b++) begin
      tap_step(b == 3, code[b], tdo);
      captured[b] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("instruction register shifted out %b after Pause-IR, whose two low bits must be 01", captured));
    end
  endtask

  task automatic test_ports();
    page_key_t set [$];
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit read_finished;

    strict_mode = 1'b1;
    write_register(REG_EPOCH, 32'h0);

    // IDCODE and BYPASS read through Pause-DR, instructions loaded through Pause-IR
    tap_data_paused(32, 13, 4, 64'h0, data_out);
    if (data_out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE read through Pause-DR gives %h", data_out[31:0]));
    end
    tap_instruction_paused(IR_BYPASS);
    tap_data_paused(8, 3, 2, 64'h96, data_out);
    if (data_out[7:0] != 8'h2C) begin
      fail($sformatf("BYPASS through Pause-DR shifts out %h", data_out[7:0]));
    end
    tap_instruction_paused(IR_IDCODE);
    check_idcode();
    tap_instruction(IR_BYPASS, captured);
    tap_instruction_paused(IR_IDCODE);
    tap_data_paused(32, 30, 1, 64'h0, data_out);
    if (data_out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE after an instruction through Pause-IR gives %h", data_out[31:0]));
    end

    // Captured values kept through Exit1, Pause and Exit2 before the first shift
    tap_instruction_late(IR_BYPASS);
    tap_data_late(8, 64'h5A, data_out);
    if (data_out[7:0] != 8'hB4) begin
      fail($sformatf("BYPASS entered through Pause-DR before shifting gives %h", data_out[7:0]));
    end
    tap_instruction_late(IR_IDCODE);
    tap_data_late(32, 64'h0, data_out);
    if (data_out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE entered through Pause-DR before shifting gives %h", data_out[31:0]));
    end

    // Write and read responses held by bready and rready low
    axi_bready = 1'b0;
    fork
      write_register(REG_EPOCH, 32'h5);
      begin
        idle(40);
        axi_bready = 1'b1;
      end
    join
    axi_rready = 1'b0;
    fork
      check_register(REG_EPOCH);
      begin
        idle(40);
        axi_rready = 1'b1;
      end
    join
    write_register(REG_EPOCH, 32'h0);

    // AXI read accepted just before a core reset is answered SLVERR after the flush
    for (int k = 0; k < 8; k++) begin
      set.push_back(new_page(8'd3, 16'(k)));
    end
    lookup_all(set);
    read_finished = 1'b0;
    fork
      begin
        axi_read(REG_ID, data, read_response);
        read_finished = 1'b1;
      end
    join_none
    do begin
      @(posedge clk);
    end while (!(clk_axi_en && axi_arvalid && axi_arready));
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.reset();
    requested.delete();
    l1_queue.delete();
    walker_due.delete();
    walker_held.delete();
    inv_outstanding = 1'b0;
    idle(6);
    if (read_finished) begin
      fail("AXI read was answered while rst_n was low");
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    wait_ready(3000);
    while (!read_finished) begin
      @(negedge clk);
      if (cycle > core_release_cycle + 4000) begin
        fail("an AXI read interrupted by the core reset was never answered");
      end
    end
    if (read_response != 2'b10) begin
      fail($sformatf("AXI read interrupted by the core reset answered %b, not SLVERR", read_response));
    end
    write_register(REG_EPOCH, 32'h0);
    check_register(REG_ID);
    lookup_all(set);
    lookup_all(set);
  endtask
