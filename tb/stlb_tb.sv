module stlb_tb;

  import stlb_model_pkg::*;
  import stlb_page_table_pkg::*;

  // RUN SETTINGS
  string  test_name;
  bit     trace;
  real    period_ns;
  longint watchdog_cycles;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_axi_en = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic tap_trst_n = 1'b1;

  // L1 PORTS
  logic        l1_req_valid = 1'b0;
  logic        l1_req_ready;
  logic [35:0] l1_req_vpn = '0;
  logic [15:0] l1_req_asid = '0;
  logic [7:0]  l1_req_vmid = '0;
  logic [5:0]  l1_req_id = '0;
  logic        l1_rsp_valid;
  logic        l1_rsp_ready = 1'b0;
  logic        l1_rsp_hit;
  logic [39:0] l1_rsp_ppn;
  logic [13:0] l1_rsp_attr;
  logic [1:0]  l1_rsp_size;
  logic [5:0]  l1_rsp_id;

  // WALKER PORTS
  logic        ptw_miss_valid;
  logic        ptw_miss_ready = 1'b0;
  logic [3:0]  ptw_miss_tag;
  logic [35:0] ptw_miss_vpn;
  logic [15:0] ptw_miss_asid;
  logic [7:0]  ptw_miss_vmid;
  logic        ptw_fill_valid = 1'b0;
  logic        ptw_fill_ready;
  logic [3:0]  ptw_fill_tag = '0;
  logic [35:0] ptw_fill_vpn = '0;
  logic [15:0] ptw_fill_asid = '0;
  logic [7:0]  ptw_fill_vmid = '0;
  logic [39:0] ptw_fill_ppn = '0;
  logic [13:0] ptw_fill_attr = '0;
  logic [1:0]  ptw_fill_size = '0;
  logic        ptw_fill_global = 1'b0;
  logic        ptw_fill_fault = 1'b0;
  logic        ptw_inv_valid = 1'b0;
  logic        ptw_inv_ready;
  logic [2:0]  ptw_inv_kind = '0;
  logic [35:0] ptw_inv_vpn = '0;
  logic [15:0] ptw_inv_asid = '0;
  logic [7:0]  ptw_inv_vmid = '0;
  logic        ptw_ack_valid;
  logic        ptw_ack_ready = 1'b1;

  // AXI PORTS
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // TEST PORTS
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  stlb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_axi_en      (clk_axi_en),
    .axi_aresetn     (axi_aresetn),
    .tap_trst_n      (tap_trst_n),
    .tap_tck         (tap_tck),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_vpn      (l1_req_vpn),
    .l1_req_asid     (l1_req_asid),
    .l1_req_vmid     (l1_req_vmid),
    .l1_req_id       (l1_req_id),
    .l1_rsp_valid    (l1_rsp_valid),
    .l1_rsp_ready    (l1_rsp_ready),
    .l1_rsp_hit      (l1_rsp_hit),
    .l1_rsp_ppn      (l1_rsp_ppn),
    .l1_rsp_attr     (l1_rsp_attr),
    .l1_rsp_size     (l1_rsp_size),
    .l1_rsp_id       (l1_rsp_id),
    .ptw_miss_valid  (ptw_miss_valid),
    .ptw_miss_ready  (ptw_miss_ready),
    .ptw_miss_tag    (ptw_miss_tag),
    .ptw_miss_vpn    (ptw_miss_vpn),
    .ptw_miss_asid   (ptw_miss_asid),
    .ptw_miss_vmid   (ptw_miss_vmid),
    .ptw_fill_valid  (ptw_fill_valid),
    .ptw_fill_ready  (ptw_fill_ready),
    .ptw_fill_tag    (ptw_fill_tag),
    .ptw_fill_vpn    (ptw_fill_vpn),
    .ptw_fill_asid   (ptw_fill_asid),
    .ptw_fill_vmid   (ptw_fill_vmid),
    .ptw_fill_ppn    (ptw_fill_ppn),
    .ptw_fill_attr   (ptw_fill_attr),
    .ptw_fill_size   (ptw_fill_size),
    .ptw_fill_global (ptw_fill_global),
    .ptw_fill_fault  (ptw_fill_fault),
    .ptw_inv_valid   (ptw_inv_valid),
    .ptw_inv_ready   (ptw_inv_ready),
    .ptw_inv_kind    (ptw_inv_kind),
    .ptw_inv_vpn     (ptw_inv_vpn),
    .ptw_inv_asid    (ptw_inv_asid),
    .ptw_inv_vmid    (ptw_inv_vmid),
    .ptw_ack_valid   (ptw_ack_valid),
    .ptw_ack_ready   (ptw_ack_ready),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SCOREBOARD STATE
  stlb_model model;
  page_table pages;

  longint cycle = 0;
  longint stall_total = 0;
  longint accepted_total = 0;
  longint responses_total = 0;
  longint hits_seen = 0;
  longint predicted [3];
  int     worst_hit_latency = 0;
  bit     strict_mode = 1'b0;
  longint core_release_cycle = -100000;
  bit     sum_known = 1'b1;
  page_key_t requested [page_key_t];

  // Windows in which a port must stay closed
  longint l1_closed_from = -1;
  longint l1_closed_to = -1;
  longint walker_closed_from = -1;
  longint walker_closed_to = -1;

  // Per-test observations
  longint walk_count [page_key_t];
  longint fills_bad_seen = 0;
  longint misses_seen = 0;
  longint fill_accepted_cycle = -1;
  longint accept_cycles [$];
  bit     accept_recording = 1'b0;

  // FAILURE REPORT
  function automatic void fail(string message);
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endfunction

  // CORE CLOCK, AXI PHASE AND TCK
  function automatic real core_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 1.25;
    end
    return value;
  endfunction

  initial begin
    period_ns = core_period();
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The AXI phase changes just after each core edge, as a register in the clock divider would.
  always @(posedge clk) begin
    clk_axi_en <= ~clk_axi_en;
  end

  initial begin
    #3.1;
    forever begin
      #20.0 tap_tck = ~tap_tck;
    end
  end

  // L1 REQUEST DRIVER
  typedef struct {
    page_key_t key;
    int        id;
  } l1_item_t;

  l1_item_t l1_queue [$];
  l1_item_t l1_current;
  bit       l1_presenting = 1'b0;
  bit       l1_fired = 1'b0;
  int       next_id = 0;
  bit       id_reserved [IDS];
  bit       workload_on = 1'b0;
  longint   l1_hold_until = 0;       // nothing is presented before the negedge of this cycle

  function automatic bit id_free(int id);
    return !model.requests[id].busy && !(l1_presenting && l1_current.id == id);
  endfunction

  function automatic int pick_id();
    for (int step = 0; step < IDS; step++) begin
      int id;
      id = (next_id + step) % IDS;
      if (!id_reserved[id] && id_free(id)) begin
        next_id = (id + 1) % IDS;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void send(page_key_t key, int id = -1);
    l1_item_t item;
    item.key = key;
    item.id = id;
    l1_queue.push_back(item);
  endfunction

  always @(negedge clk) begin
    if (l1_presenting && l1_fired) begin
      l1_presenting = 1'b0;
    end
    l1_fired = 1'b0;
    if (!l1_presenting && workload_on && l1_queue.size() == 0) begin
      workload_next();
    end
    if (!l1_presenting && l1_queue.size() > 0 && cycle >= l1_hold_until) begin
      int id;
      id = l1_queue[0].id;
      if (id < 0) begin
        id = pick_id();
      end else if (!id_free(id)) begin
        id = -1;
      end
      if (id >= 0) begin
        l1_current = l1_queue.pop_front();
        l1_current.id = id;
        l1_presenting = 1'b1;
      end
    end
    l1_req_valid = l1_presenting;
    if (l1_presenting) begin
      l1_req_vpn = l1_current.key.vpn;
      l1_req_asid = l1_current.key.asid;
      l1_req_vmid = l1_current.key.vmid;
      l1_req_id = 6'(l1_current.id);
    end
  end

  // RESPONSE AND ACK READY
  int rsp_ready_percent = 100;
  bit rsp_hold = 1'b0;
  int ack_ready_percent = 100;

  always @(negedge clk) begin
    l1_rsp_ready = !rsp_hold && ($urandom_range(99) < rsp_ready_percent);
    ptw_ack_ready = $urandom_range(99) < ack_ready_percent;
  end

  // WALKER MODEL
  typedef struct {
    int           tag;
    page_key_t    key;
    translation_t data;
    longint       due;
  } walk_item_t;

  walk_item_t walker_due [$];
  walk_item_t walker_held [$];
  walk_item_t fill_current;
  bit         fill_presenting = 1'b0;
  bit         fill_fired = 1'b0;
  bit         walker_auto = 1'b1;
  int         walker_delay_min = 20;
  int         walker_delay_max = 60;
  int         miss_ready_percent = 100;
  bit         miss_hold = 1'b0;

  function automatic void walker_accept(int tag, page_key_t key);
    walk_item_t item;
    item.tag = tag;
    item.key = key;
    item.data = pages.walk(key);
    item.due = cycle + longint'($urandom_range(walker_delay_max, walker_delay_min));
    if (walker_auto) begin
      walker_due.push_back(item);
    end else begin
      walker_held.push_back(item);
    end
  endfunction

  // Sends a held walk's fill, with the data read when the walk was taken
  function automatic bit release_fill(int tag);
    foreach (walker_held[k]) begin
      if (walker_held[k].tag == tag) begin
        walk_item_t item;
        item = walker_held[k];
        walker_held.delete(k);
        item.due = cycle;
        walker_due.push_back(item);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void release_all_fills();
    while (walker_held.size() > 0) begin
      walk_item_t item;
      item = walker_held.pop_front();
      item.due = cycle;
      walker_due.push_back(item);
    end
  endfunction

  function automatic void send_fill(int tag, page_key_t key, translation_t data);
    walk_item_t item;
    item.tag = tag;
    item.key = key;
    item.data = data;
    item.due = cycle;
    walker_due.push_back(item);
  endfunction

  always @(negedge clk) begin
    if (fill_presenting && fill_fired) begin
      fill_presenting = 1'b0;
    end
    fill_fired = 1'b0;
    if (!fill_presenting && walker_due.size() > 0) begin
      int pick;
      pick = -1;
      foreach (walker_due[k]) begin
        if (walker_due[k].due <= cycle && (pick < 0 || walker_due[k].due < walker_due[pick].due)) begin
          pick = k;
        end
      end
      if (pick >= 0) begin
        fill_current = walker_due[pick];
        walker_due.delete(pick);
        fill_presenting = 1'b1;
        ptw_fill_tag = 4'(fill_current.tag);
        ptw_fill_vpn = fill_current.key.vpn;
        ptw_fill_asid = fill_current.key.asid;
        ptw_fill_vmid = fill_current.key.vmid;
        // Bits below the page size carry noise, which the block must ignore
        ptw_fill_ppn = fill_current.data.ppn | ({$urandom, $urandom} & 64'(ppn_mask(fill_current.data.size)));
        ptw_fill_attr = fill_current.data.attr;
        ptw_fill_size = fill_current.data.size;
        ptw_fill_global = fill_current.data.global_page;
        ptw_fill_fault = fill_current.data.fault;
      end
    end
    ptw_fill_valid = fill_presenting;
    ptw_miss_ready = !miss_hold && ($urandom_range(99) < miss_ready_percent);
  end

  // INVALIDATION DRIVER
  bit     inv_outstanding = 1'b0;
  bit     inv_fired = 1'b0;
  int     inv_number = 0;
  longint inv_accepted_cycle = 0;
  longint acks_seen = 0;
  longint last_ack_cycle = 0;

  task automatic invalidate(int kind, logic [35:0] vpn, logic [15:0] asid, logic [7:0] vmid, bit wait_ack = 1'b1);
    longint acks_before;
    int waited;
    acks_before = acks_seen;
    @(negedge clk);
    ptw_inv_valid = 1'b1;
    ptw_inv_kind = 3'(kind);
    ptw_inv_vpn = vpn;
    ptw_inv_asid = asid;
    ptw_inv_vmid = vmid;
    inv_fired = 1'b0;
    waited = 0;
    while (!inv_fired) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("invalidation kind %0d not accepted", kind));
      end
    end
    // Scramble the payload once it is taken, since the block must hold its own copy of the kind and key
    ptw_inv_valid = 1'b0;
    ptw_inv_kind = 3'($urandom);
    ptw_inv_vpn = random_vpn();
    ptw_inv_asid = 16'($urandom);
    ptw_inv_vmid = 8'($urandom);
    inv_fired = 1'b0;
    if (wait_ack) begin
      waited = 0;
      while (acks_seen == acks_before) begin
        @(negedge clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("invalidation kind %0d never acked", kind));
        end
      end
    end
  endtask

  // PORT MONITOR
  logic [66:0] rsp_held_payload;
  bit          rsp_was_held = 1'b0;
  logic [63:0] miss_held_payload;
  bit          miss_was_held = 1'b0;
  bit          ack_was_held = 1'b0;
  bit          bvalid_was_held = 1'b0;
  logic [1:0]  bresp_held;
  bit          rvalid_was_held = 1'b0;
  logic [33:0] read_held_payload;

  // TDO is judged only after the first falling edge of tck, the first edge at which the TAP's output flop can act.
  bit tck_fell = 1'b0;
  always @(negedge tap_tck) begin
    tck_fell = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;

    // Outputs are judged once reset has acted, because the first edge only clears the reset synchronizers.
    if (cycle > 2) begin
      // Ports in reset
      if (!rst_n && (l1_req_ready || l1_rsp_valid || ptw_miss_valid || ptw_fill_ready || ptw_inv_ready
                     || ptw_ack_valid || axi_awready || axi_wready || axi_arready)) begin
        fail("a ready or valid output is high while rst_n is low");
      end
      if (!axi_aresetn && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("an AXI ready or valid output is high while axi_aresetn is low");
      end
      if (rst_n && cycle <= core_release_cycle + 256 && (l1_req_ready || axi_awready || axi_wready || axi_arready
                                                      || ptw_fill_ready || ptw_inv_ready)) begin
        fail($sformatf("a port opened %0d cycles after rst_n rose, before a 256-slot flush could end",
                       cycle - core_release_cycle));
      end
      if (!tap_trst_n && tck_fell && tap_tdo) begin
        fail("tap_tdo is high while tap_trst_n is low");
      end
      if (cycle >= l1_closed_from && cycle <= l1_closed_to && l1_req_ready) begin
        fail("l1_req_ready is high while the array belongs to a commit or BIST");
      end
      if (cycle >= walker_closed_from && cycle <= walker_closed_to && (ptw_fill_ready || ptw_inv_ready)) begin
        fail("a walker port is open while the array belongs to the BIST");
      end

      // Held outputs keep valid and payload
      if (rst_n && rsp_was_held && (!l1_rsp_valid
          || rsp_held_payload != {l1_rsp_hit, l1_rsp_ppn, l1_rsp_attr, l1_rsp_size, l1_rsp_id, 4'h0})) begin
        fail("the response changed while l1_rsp_ready was low");
      end
      if (rst_n && miss_was_held && (!ptw_miss_valid
          || miss_held_payload != {ptw_miss_tag, ptw_miss_vpn, ptw_miss_asid, ptw_miss_vmid})) begin
        fail("the miss changed while ptw_miss_ready was low");
      end
      if (rst_n && ack_was_held && !ptw_ack_valid) begin
        fail("ptw_ack_valid fell before the ack was taken");
      end
      if (clk_axi_en && rst_n && axi_aresetn && bvalid_was_held
          && (!axi_bvalid || axi_bresp != bresp_held)) begin
        fail("axi_bvalid fell or axi_bresp changed while axi_bready was low");
      end
      if (clk_axi_en && rst_n && axi_aresetn && rvalid_was_held
          && (!axi_rvalid || {axi_rresp, axi_rdata} != read_held_payload)) begin
        fail("axi_rvalid fell or the read data changed while axi_rready was low");
      end
      if (clk_axi_en) begin
        bvalid_was_held = rst_n && axi_aresetn && axi_bvalid && !axi_bready;
        bresp_held = axi_bresp;
        rvalid_was_held = rst_n && axi_aresetn && axi_rvalid && !axi_rready;
        read_held_payload = {axi_rresp, axi_rdata};
      end
      rsp_was_held = rst_n && l1_rsp_valid && !l1_rsp_ready;
      rsp_held_payload = {l1_rsp_hit, l1_rsp_ppn, l1_rsp_attr, l1_rsp_size, l1_rsp_id, 4'h0};
      miss_was_held = rst_n && ptw_miss_valid && !ptw_miss_ready;
      miss_held_payload = {ptw_miss_tag, ptw_miss_vpn, ptw_miss_asid, ptw_miss_vmid};
      ack_was_held = rst_n && ptw_ack_valid && !ptw_ack_ready;

      // Lookup accepted
      if (l1_req_valid && l1_req_ready) begin
        page_key_t key;
        expect_t outcome;
        key = make_key(l1_req_vmid, l1_req_asid, l1_req_vpn);
        if (model.requests[l1_req_id].busy) begin
          fail($sformatf("request ID %0d accepted while its earlier request is unanswered", l1_req_id));
        end
        outcome = model.accept_lookup(int'(l1_req_id), key, cycle, stall_total, strict_mode);
        predicted[int'(outcome)]++;
        if (trace) begin
          $display("%0d accept id %0d page %h asid %h vmid %h %s", cycle, l1_req_id, key.vpn, key.asid, key.vmid,
                   outcome.name());
        end
        requested[key] = key;
        if (accept_recording) begin
          accept_cycles.push_back(cycle);
        end
        accepted_total++;
        measure_accept();
        l1_fired = 1'b1;
      end

      // Response taken
      if (l1_rsp_valid && l1_rsp_ready) begin
        check_response();
      end
      if (l1_rsp_valid && !l1_rsp_ready) begin
        stall_total++;
      end

      // Walk request
      if (ptw_miss_valid && ptw_miss_ready) begin
        page_key_t key;
        string problem;
        key = make_key(ptw_miss_vmid, ptw_miss_asid, ptw_miss_vpn);
        if (!requested.exists(key)) begin
          fail($sformatf("miss for page %h asid %h vmid %h, which no request asked for", key.vpn, key.asid,
                         key.vmid));
        end
        if (trace) begin
          $display("%0d miss tag %0d page %h asid %h vmid %h", cycle, ptw_miss_tag, key.vpn, key.asid, key.vmid);
        end
        problem = model.accept_miss(int'(ptw_miss_tag), key, cycle);
        if (problem != "") begin
          fail(problem);
        end
        walk_count[key] = walk_count.exists(key) ? walk_count[key] + 1 : 1;
        misses_seen++;
        walker_accept(int'(ptw_miss_tag), key);
      end

      // Fill taken, before an invalidation at the same edge
      if (ptw_fill_valid && ptw_fill_ready) begin
        page_key_t key;
        translation_t data;
        fill_class_t kind;
        key = make_key(ptw_fill_vmid, ptw_fill_asid, ptw_fill_vpn);
        data.fault = ptw_fill_fault;
        data.size = ptw_fill_size;
        data.global_page = ptw_fill_global;
        data.ppn = ptw_fill_ppn;
        data.attr = ptw_fill_attr;
        kind = model.accept_fill(int'(ptw_fill_tag), key, data, cycle);
        if (trace) begin
          $display("%0d fill tag %0d page %h asid %h vmid %h size %0d fault %0d %s", cycle, ptw_fill_tag, key.vpn,
                   key.asid, key.vmid, data.size, data.fault, kind.name());
        end
        if (kind == FILL_BAD) begin
          fills_bad_seen++;
        end
        fill_accepted_cycle = cycle;
        fill_fired = 1'b1;
      end

      // Ack, then invalidation accepted
      if (ptw_ack_valid && !inv_outstanding) begin
        fail("ptw_ack_valid is high with no invalidation outstanding");
      end
      if (inv_outstanding && ptw_inv_ready) begin
        fail("ptw_inv_ready is high before the ack of the last invalidation was taken");
      end
      if (ptw_ack_valid && ptw_ack_ready) begin
        pages.invalidation_acked(inv_number, cycle);
        inv_outstanding = 1'b0;
        model.invalidation_open = 1'b0;
        model.settle_until = (model.settle_until > cycle + 4) ? model.settle_until : cycle + 4;
        acks_seen++;
        last_ack_cycle = cycle;
        if (trace) begin
          $display("%0d ack", cycle);
        end
      end
      if (ptw_inv_valid && ptw_inv_ready) begin
        inv_number++;
        inv_outstanding = 1'b1;
        inv_accepted_cycle = cycle;
        if (trace) begin
          $display("%0d invalidation kind %0d page %h asid %h vmid %h", cycle, ptw_inv_kind, ptw_inv_vpn, ptw_inv_asid,
                   ptw_inv_vmid);
        end
        pages.invalidation_accepted(inv_number, int'(ptw_inv_kind), ptw_inv_vpn, ptw_inv_asid, ptw_inv_vmid, cycle);
        model.accept_invalidation(int'(ptw_inv_kind), ptw_inv_vpn, ptw_inv_asid, ptw_inv_vmid, cycle);
        void'(model.invalidate(int'(ptw_inv_kind), ptw_inv_vpn, ptw_inv_asid, ptw_inv_vmid));
        model.invalidation_open = 1'b1;
        inv_fired = 1'b1;
      end
    end
  end

  // RESPONSE CHECK
  function automatic void check_response();
    int id;
    request_t request;
    longint latency;
    longint stalls;
    longint adjusted;
    bit from_array;
    id = int'(l1_rsp_id);
    if (trace) begin
      $display("%0d response id %0d hit %0d ppn %h size %0d", cycle, id, l1_rsp_hit, l1_rsp_ppn, l1_rsp_size);
    end
    if (!model.requests[id].busy) begin
      fail($sformatf("response with ID %0d, which has no request waiting", id));
    end
    request = model.requests[id];
    latency = cycle - request.accepted_at;
    stalls = stall_total - request.stalls_at_accept;
    adjusted = latency - stalls;
    if (!pages.acceptable(request.key, request.accepted_at, l1_rsp_hit, l1_rsp_ppn, l1_rsp_attr, l1_rsp_size)) begin
      translation_t current;
      current = pages.walk(request.key);
      fail($sformatf("ID %0d page %h asid %h vmid %h: response hit %0d ppn %h attr %h size %0d, walker gives fault %0d ppn %h attr %h size %0d",
                     id, request.key.vpn, request.key.asid, request.key.vmid, l1_rsp_hit, l1_rsp_ppn, l1_rsp_attr,
                     l1_rsp_size, current.fault, current.ppn & ~ppn_mask(current.size), current.attr, current.size));
    end
    if (!l1_rsp_hit && !fault_fill_seen(request)) begin
      fail($sformatf("ID %0d answered with hit = 0 without a faulted fill for its page", id));
    end
    if (request.outcome == EXPECT_HIT && (!l1_rsp_hit || l1_rsp_ppn != request.entry.ppn
                                          || l1_rsp_attr != request.entry.attr || l1_rsp_size != request.entry.size)) begin
      fail($sformatf("ID %0d page %h must hit the entry with ppn %h size %0d, but got hit %0d ppn %h size %0d", id,
                     request.key.vpn, request.entry.ppn, request.entry.size, l1_rsp_hit, l1_rsp_ppn, l1_rsp_size));
    end
    if (request.outcome == EXPECT_MISS && request.good_fill_at < 0 && request.fault_fill_at < 0) begin
      fail($sformatf("ID %0d page %h asid %h vmid %h must miss, but was answered without a fill", id,
                     request.key.vpn, request.key.asid, request.key.vmid));
    end
    from_array = l1_rsp_hit && (request.outcome == EXPECT_HIT || (request.outcome == EXPECT_EITHER && !request.fill_path));
    if (from_array) begin
      if (adjusted > 6) begin
        fail($sformatf("hit of ID %0d answered %0d cycles after acceptance, %0d without held cycles", id, latency,
                       adjusted));
      end
      if (stalls == 0 && latency != 6) begin
        fail($sformatf("hit of ID %0d answered at edge %0d after acceptance instead of edge 6", id, latency));
      end
      if (adjusted > worst_hit_latency) begin
        worst_hit_latency = int'(adjusted);
      end
      hits_seen++;
    end
    responses_total++;
    model.retire(id);
  endfunction

  function automatic bit fault_fill_seen(request_t request);
    if (request.fault_fill_at >= 0) begin
      return 1'b1;
    end
    foreach (model.recent_fills[f]) begin
      if (model.recent_fills[f].data.fault && model.recent_fills[f].at + 8 >= request.accepted_at
          && fill_covers(model.recent_fills[f].key, model.recent_fills[f].data, request.key)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // AXI MASTER
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;
  longint axi_write_accepted_cycle = -1;

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] response, input bit expect_drop = 1'b0);
    bit address_done;
    bit data_done;
    int waited;
    while (axi_write_busy) begin
      @(negedge clk);
    end
    axi_write_busy = 1'b1;
    do begin
      @(negedge clk);
    end while (clk_axi_en);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (clk_axi_en) begin
        if (axi_awvalid && axi_awready) begin
          address_done = 1'b1;
        end
        if (axi_wvalid && axi_wready) begin
          data_done = 1'b1;
        end
      end
      @(negedge clk);
      if (address_done) begin
        axi_awvalid = 1'b0;
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
      end
      waited++;
      if (waited > 20000) begin
        fail($sformatf("AXI write to %h not accepted", address));
      end
    end
    axi_write_accepted_cycle = cycle;
    response = 2'b11;
    waited = 0;
    forever begin
      @(posedge clk);
      if (clk_axi_en && axi_bvalid && axi_bready) begin
        response = axi_bresp;
        break;
      end
      if (expect_drop && !axi_aresetn) begin
        break;
      end
      waited++;
      if (waited > 40000) begin
        fail($sformatf("AXI write to %h got no response", address));
      end
    end
    @(negedge clk);
    if (response == 2'b00) begin
      model.write_register(address, data, strobe);
      if (address == REG_COMMIT && strobe == 4'hF && data[0]) begin
        model.commit();
      end
      if (address == REG_COUNTER_CLEAR && strobe == 4'hF && data[2:0] != 3'b000 && data[2:0] != 3'b111) begin
        sum_known = 1'b0;
      end
    end
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    while (axi_read_busy) begin
      @(negedge clk);
    end
    axi_read_busy = 1'b1;
    do begin
      @(negedge clk);
    end while (clk_axi_en);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    forever begin
      @(posedge clk);
      if (clk_axi_en && axi_arvalid && axi_arready) begin
        break;
      end
      waited++;
      if (waited > 20000) begin
        fail($sformatf("AXI read of %h not accepted", address));
      end
    end
    @(negedge clk);
    axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk);
      if (clk_axi_en && axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      waited++;
      if (waited > 40000) begin
        fail($sformatf("AXI read of %h got no response", address));
      end
    end
    @(negedge clk);
    axi_read_busy = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response != 2'b00) begin
      fail($sformatf("AXI write to %h answered %b", address, response));
    end
  endtask

  task automatic check_register(logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] expected;
    logic [31:0] known;
    axi_read(address, data, response);
    model.read_register(address, expected, known);
    if (response != 2'b00) begin
      fail($sformatf("AXI read of %h answered %b", address, response));
    end
    if ((data & known) != (expected & known)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, known));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("AXI read of %h answered %b", address, response));
    end
  endtask

  // Counters that the model knows, and the sum of hits and misses
  task automatic check_counters();
    logic [31:0] value [COUNTERS];
    for (int n = 0; n < COUNTERS; n++) begin
      check_register(REG_COUNTER_BASE + 12'(4 * n));
      read_register(REG_COUNTER_BASE + 12'(4 * n), value[n]);
    end
    if (sum_known && value[CNT_HITS] + value[CNT_MISSES] != value[CNT_LOOKUPS]) begin
      fail($sformatf("counters give %0d hits and %0d misses for %0d lookups", value[CNT_HITS], value[CNT_MISSES],
                     value[CNT_LOOKUPS]));
    end
  endtask

  // TAP MASTER
  typedef enum int {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo) begin
      fail($sformatf("tap_tdo is 1 in TAP state %s", tap_state.name()));
    end
    tap_state = tap_next(tap_state, tms);
  endtask

  task automatic tap_idle();
    bit tdo;
    while (tap_state != RUN_TEST_IDLE) begin
      tap_step(tap_state == TEST_LOGIC_RESET ? 1'b0 : 1'b1, 1'b0, tdo);
      if (tap_state == UPDATE_DR || tap_state == UPDATE_IR) begin
        tap_step(1'b0, 1'b0, tdo);
      end
    end
  endtask

  task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_idle();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int b = 0; b < 4; b++) begin
      tap_step(b == 3, code[b], tdo);
      captured[b] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured[1:0] != 2'b01) begin
      fail($sformatf("instruction register captured %b, whose two low bits must be 01", captured));
    end
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    tap_idle();
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int b = 0; b < length; b++) begin
      tap_step(b == length - 1, data_in[b], tdo);
      data_out[b] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic check_idcode();
    logic [63:0] data_out;
    tap_data(32, 64'h0, data_out);
    if (data_out[31:0] != IDCODE) begin
      fail($sformatf("IDCODE reads %h", data_out[31:0]));
    end
  endtask

  task automatic bist_status(output logic [10:0] status);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap_instruction(IR_MBIST_STATUS, captured);
    tap_data(11, 64'h0, data_out);
    status = data_out[10:0];
  endtask

  task automatic bist_run(bit run);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap_instruction(IR_MBIST_CTRL, captured);
    tap_data(1, 64'(run), data_out);
  endtask

  // RESET SEQUENCES
  task automatic core_reset(int low_cycles, bit all_domains = 1'b0);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    if (all_domains) begin
      axi_aresetn = 1'b0;
      tap_trst_n = 1'b0;
      tap_state = TEST_LOGIC_RESET;
    end
    model.reset();
    l1_queue.delete();
    requested.delete();
    sum_known = 1'b1;
    walker_due.delete();
    walker_held.delete();
    inv_outstanding = 1'b0;
    repeat (low_cycles) begin
      @(negedge clk);
    end
    fill_presenting = 1'b0;
    ptw_fill_valid = 1'b0;
    axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    rst_n = 1'b1;
    core_release_cycle = cycle;
    wait_ready(3000);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!l1_req_ready) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("l1_req_ready stays low");
      end
    end
  endtask

  // WAITS
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  function automatic bit quiet();
    return l1_queue.size() == 0 && !l1_presenting && model.pending_requests() == 0 && walker_due.size() == 0
        && !fill_presenting && !inv_outstanding && model.busy_walks() == 0;
  endfunction

  task automatic wait_quiet(int limit = 30000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d queued, %0d waiting, %0d walks, %0d fills due, inv %0d",
                       limit, l1_queue.size(), model.pending_requests(), model.busy_walks(), walker_due.size(),
                       inv_outstanding));
      end
    end
  endtask

  task automatic wait_settled(int limit = 30000);
    wait_quiet(limit);
    while (cycle < model.settle_until) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_responses(int limit = 30000);
    int waited;
    waited = 0;
    while (l1_queue.size() > 0 || l1_presenting || model.pending_requests() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests still unanswered", model.pending_requests()));
      end
    end
  endtask

  task automatic wait_walks(int count, int limit = 5000);
    int waited;
    waited = 0;
    while (walker_held.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d walks held, %0d expected", walker_held.size(), count));
      end
    end
  endtask

  // Looks every page up, then waits until all are answered and inserted
  task automatic lookup_all(page_key_t keys [$]);
    foreach (keys[k]) begin
      send(keys[k]);
    end
    wait_settled();
  endtask

  // PAGE HELPERS
  function automatic logic [35:0] vpn_in_pair(int pair, int size, logic [35:0] seed);
    logic [35:0] vpn;
    logic [1:0] wanted;
    vpn = seed & ~size_mask(size);
    wanted = 2'((pair - size + 4) % 4);
    if (rotation(vpn)[0] != wanted[0]) begin
      vpn[18] = ~vpn[18];
    end
    if (rotation(vpn)[1] != wanted[1]) begin
      vpn[19] = ~vpn[19];
    end
    return vpn;
  endfunction

  function automatic logic [35:0] random_vpn();
    return {$urandom, $urandom} & 64'h0000_000F_FFFF_FFFF;
  endfunction

  function automatic page_key_t new_page(logic [7:0] vmid, logic [15:0] asid);
    return make_key(vmid, asid, random_vpn());
  endfunction

  // THROUGHPUT WINDOW
  bit     measuring = 1'b0;
  longint measured_lookups = 0;
  longint measure_start_cycle = 0;

  function automatic void measure_accept();
    if (measuring) begin
      measured_lookups++;
    end
  endfunction

  // WORKLOAD
  page_key_t hot_pages [$];
  longint    workload_count = 0;
  logic [35:0] cold_next = 36'h1_0000_0000;

  function automatic void workload_next();
    page_key_t key;
    workload_count++;
    if (workload_count % 128 == 0) begin
      cold_next = cold_next + 36'h0_0001_3579;
      key = make_key(8'd7, 16'h0BAD, cold_next);
    end else begin
      key = hot_pages[$urandom_range(hot_pages.size() - 1)];
    end
    send(key);
  endfunction

  task automatic build_hot_set();
    hot_pages.delete();
    for (int k = 0; k < 150; k++) begin
      hot_pages.push_back(new_page(8'(1 + k % 3), 16'(k % 5)));
    end
    for (int m = 0; m < 4; m++) begin
      logic [35:0] base;
      base = random_vpn() & ~size_mask(2);
      void'(pages.map(8'd2, 16'd9, base, 2, 1'b0, 1'b0, cycle));
      for (int k = 0; k < 5; k++) begin
        hot_pages.push_back(make_key(8'd2, 16'd9, base | 36'(k * 37)));
      end
    end
    for (int m = 0; m < 2; m++) begin
      logic [35:0] base;
      base = random_vpn() & ~size_mask(1);
      void'(pages.map(8'd3, 16'd0, base, 1, 1'b1, 1'b0, cycle));
      for (int k = 0; k < 4; k++) begin
        hot_pages.push_back(make_key(8'd3, 16'(k), base | 36'(k * 3)));
      end
    end
    begin
      logic [35:0] base;
      base = random_vpn() & ~size_mask(3);
      void'(pages.map(8'd1, 16'd4, base, 3, 1'b0, 1'b0, cycle));
      for (int k = 0; k < 4; k++) begin
        hot_pages.push_back(make_key(8'd1, 16'd4, base | 36'(k * 4099)));
      end
    end
  endtask

  task automatic test_workload();
    real rate;
    real load_start_ns;
    real load_end_ns;
    real idle_start_ns;
    real idle_end_ns;
    strict_mode = 1'b0;
    walker_delay_min = 30;
    walker_delay_max = 90;
    build_hot_set();

    // Warm the hot set
    foreach (hot_pages[k]) begin
      send(hot_pages[k]);
    end
    wait_quiet();

    // Full load
    workload_on = 1'b1;
    idle(200);
    load_start_ns = $realtime;
    measure_start_cycle = cycle;
    measured_lookups = 0;
    measuring = 1'b1;
    idle(12000);
    measuring = 1'b0;
    load_end_ns = $realtime;
    rate = real'(measured_lookups) / real'(cycle - measure_start_cycle);
    workload_on = 1'b0;
    wait_settled();
    check_counters();

    // Idle window, nothing pending and every port quiet
    idle(300);
    idle_start_ns = $realtime;
    idle(1600);
    idle_end_ns = $realtime;

    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE load_start_ns %0.3f", load_start_ns);
    $display("FIGURE load_end_ns %0.3f", load_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    if (rate < 0.8) begin
      fail($sformatf("sustained rate %0.3f lookups per cycle is below 0.8", rate));
    end
  endtask

  `include "stlb_tb_tests.svh"

  // MAIN SEQUENCE
  initial begin
    model = new();
    pages = new();
    foreach (predicted[k]) begin
      predicted[k] = 0;
    end
    trace = $test$plusargs("trace");
    model.trace = trace;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    foreach (id_reserved[id]) begin
      id_reserved[id] = 1'b0;
    end

    // Power-on reset of all three domains
    // Each reset starts high and falls before the first clock edge, because a reset that is low from time 0 has no
    // falling edge and the asynchronous flops would never see it.
    #(core_period() / 4.0);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    repeat (8) begin
      @(negedge clk);
    end
    axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    rst_n = 1'b1;
    core_release_cycle = cycle;
    wait_ready(3000);

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "inval": test_invalidations();
      "replace": test_replacement();
      "regs": test_registers();
      "parity": test_parity();
      "walker": test_walker();
      "full": test_full();
      "merge": test_merge_stream();
      "mbist": test_mbist();
      "ways": test_ways();
      "ports": test_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // The workload ends with its idle window, after its own counter check
    if (test_name != "workload") begin
      wait_settled();
      check_counters();
    end
    if (model.resend_expected()) begin
      fail("a stale fill was discarded but its miss was never sent again");
    end
    $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("bench %s: %0d lookups (%0d must hit, %0d must miss), %0d array hits, %0d walks, %0d bad fills",
             test_name, accepted_total, predicted[int'(EXPECT_HIT)], predicted[int'(EXPECT_MISS)], hits_seen,
             misses_seen, fills_bad_seen);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = 200000;
    end
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail("watchdog expired");
      end
    end
  end

endmodule
