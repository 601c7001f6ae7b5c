// Arlberg-STLB, the skewed-associative second-level TLB of one core.
module stlb
  import stlb_pkg::*;
#(
  parameter int CANDIDATES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_axi_en,
  input  logic        axi_aresetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        l1_req_valid,
  output logic        l1_req_ready,
  input  logic [35:0] l1_req_vpn,
  input  logic [15:0] l1_req_asid,
  input  logic [7:0]  l1_req_vmid,
  input  logic [5:0]  l1_req_id,
  output logic        l1_rsp_valid,
  input  logic        l1_rsp_ready,
  output logic        l1_rsp_hit,
  output logic [39:0] l1_rsp_ppn,
  output logic [13:0] l1_rsp_attr,
  output logic [1:0]  l1_rsp_size,
  output logic [5:0]  l1_rsp_id,

  output logic        ptw_miss_valid,
  input  logic        ptw_miss_ready,
  output logic [3:0]  ptw_miss_tag,
  output logic [35:0] ptw_miss_vpn,
  output logic [15:0] ptw_miss_asid,
  output logic [7:0]  ptw_miss_vmid,
  input  logic        ptw_fill_valid,
  output logic        ptw_fill_ready,
  input  logic [3:0]  ptw_fill_tag,
  input  logic [35:0] ptw_fill_vpn,
  input  logic [15:0] ptw_fill_asid,
  input  logic [7:0]  ptw_fill_vmid,
  input  logic [39:0] ptw_fill_ppn,
  input  logic [13:0] ptw_fill_attr,
  input  logic [1:0]  ptw_fill_size,
  input  logic        ptw_fill_global,
  input  logic        ptw_fill_fault,
  input  logic        ptw_inv_valid,
  output logic        ptw_inv_ready,
  input  logic [2:0]  ptw_inv_kind,
  input  logic [35:0] ptw_inv_vpn,
  input  logic [15:0] ptw_inv_asid,
  input  logic [7:0]  ptw_inv_vmid,
  output logic        ptw_ack_valid,
  input  logic        ptw_ack_ready,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo
);

  // CLOCKS AND RESET
  logic core_rst_n;
  logic core_rst_axi_n;
  logic clk_axi;
  logic clk_array;
  logic clk_relocate;
  logic clk_missq;
  logic array_enable;
  logic relocate_enable;
  logic missq_enable;

  // Configuration
  logic [KEY_BUS_BITS-1:0] key;
  logic [WAYS-1:0] way_enable;
  logic [7:0] epoch;
  logic commit_request;
  logic commit_done;
  logic [1:0] parity_inject;
  logic parity_inject_done;
  logic [7:0] count_event;
  logic [7:0] now;

  // BIST
  logic mbist_run;
  logic [10:0] mbist_status;
  logic mbist_status_toggle;
  logic mbist_status_ack;
  logic bist_request;
  logic bist_grant;
  logic [WAYS-1:0] bist_active;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic [1:0] bist_background;
  logic bist_data_invert;
  logic bist_compare;
  logic bist_expect_invert;
  logic bist_clear;
  wire [WAYS-1:0] bist_fail;

  // Array slots
  owner_t grant;
  owner_t slot_owner;
  owner_t op_owner;
  logic write_load;
  logic [WAYS-1:0] array_write;
  array_op_t op;
  logic [ENTRY_BITS-1:0] write_data_even;
  logic [ENTRY_BITS-1:0] write_data_odd;
  wire [WAYS-1:0] way_hit;
  wire [WAYS-1:0] way_parity_fail;
  wire [WAYS*ENTRY_BITS-1:0] way_read_data;
  wire [WAYS*8-1:0] way_read_index;
  logic lookup_busy;
  logic lookup_accepted;
  logic ports_open;
  logic miss_open;
  logic flush_active;
  logic drop_all;

  // Stage 4 results
  logic result_valid;
  logic result_hit;
  logic result_multi_hit;
  logic [WAYS-1:0] result_parity_ways;
  logic result_fresh;
  logic [5:0] result_id;
  logic [VPN_BITS-1:0] result_vpn;
  logic [15:0] result_asid;
  logic [7:0] result_vmid;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [2:0] result_way;
  logic [7:0] result_index;
  logic [WAYS*8-1:0] result_parity_index;

  // Takeover and probe
  logic takeover_request;
  logic [WAYS-1:0] takeover_read;
  logic [WAYS-1:0] takeover_write;
  logic takeover_kill_write;
  logic [7:0] takeover_index;
  match_mode_t takeover_mode;
  logic [15:0] takeover_asid;
  logic [7:0] takeover_vmid;
  logic takeover_keep_global;
  logic probe_request;
  logic probe_write;
  logic [VPN_BITS-1:0] probe_vpn;
  logic [15:0] probe_asid;
  logic [7:0] probe_vmid;
  match_mode_t probe_mode;
  logic inval_busy;
  logic inval_unit_busy;
  logic stale_mark;
  logic [2:0] stale_kind;
  logic [VPN_BITS-1:0] stale_vpn;
  logic [15:0] stale_asid;
  logic [7:0] stale_vmid;

  // Relocation
  logic insert_start;
  logic insert_done;
  logic insert_written;
  logic relocate_request;
  logic relocate_hash;
  logic [WAYS-1:0] relocate_read;
  logic [WAYS-1:0] relocate_write;
  logic [WAYS*8-1:0] relocate_index;
  logic [ENTRY_BITS-1:0] relocate_data_even;
  logic [ENTRY_BITS-1:0] relocate_data_odd;
  logic relocate_result;
  logic relocate_busy;

  // Refresh
  logic refresh_request;
  logic refresh_valid;
  logic [WAYS-1:0] refresh_ways;
  logic [WAYS*8-1:0] refresh_index;
  logic scrub_pending;
  logic [ENTRY_BITS-1:0] refresh_data;
  logic refresh_dropped;
  logic [3:0] parity_count;
  logic refresh_busy;

  // Miss queue
  logic [4:0] miss_free;
  logic miss_incoming;
  logic fill_busy;
  logic [VPN_BITS-1:0] fill_vpn;
  logic [15:0] fill_asid;
  logic [7:0] fill_vmid;
  logic [PPN_BITS-1:0] fill_ppn;
  logic [13:0] fill_attr;
  logic [1:0] fill_size;
  logic fill_global;
  logic miss_rsp_valid;
  logic miss_rsp_hit;
  logic [5:0] miss_rsp_id;
  logic [PPN_BITS-1:0] miss_rsp_ppn;
  logic [13:0] miss_rsp_attr;
  logic [1:0] miss_rsp_size;
  logic miss_rsp_take;
  logic count_miss;
  logic count_fill;
  logic count_bad_fill;
  logic missq_busy;

  // Responses
  logic response_idle;
  logic response_busy;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  stlb_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  stlb_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (clk_axi_en),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // The AXI readies take the core reset's release on an AXI edge, so the port never opens between two AXI edges.
  stlb_reset_sync u_axi_core_reset (
    .clk        (clk_axi),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_axi_n)
  );

  // ROOT CLOCK GATES
  // Every gate is open during reset, and each enable is an OR of registers of its own or a feeding unit.
  assign array_enable = !core_rst_n || lookup_busy || refresh_busy || inval_unit_busy || response_busy || relocate_request || miss_rsp_valid || bist_active != '0;
  assign relocate_enable = !core_rst_n || relocate_busy;
  assign missq_enable = !core_rst_n || missq_busy || (result_valid && !result_hit);

  stlb_clock_gate u_array_clock_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_array)
  );

  stlb_clock_gate u_relocate_clock_gate (
    .clk         (clk),
    .enable      (relocate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_relocate)
  );

  stlb_clock_gate u_missq_clock_gate (
    .clk         (clk),
    .enable      (missq_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_missq)
  );

  // LOOKUP PIPELINE
  stlb_lookup u_lookup (
    .clk                 (clk),
    .clk_array           (clk_array),
    .rst_n               (core_rst_n),
    .l1_req_valid        (l1_req_valid),
    .l1_req_ready        (l1_req_ready),
    .l1_req_vpn          (l1_req_vpn),
    .l1_req_asid         (l1_req_asid),
    .l1_req_vmid         (l1_req_vmid),
    .l1_req_id           (l1_req_id),
    .key                 (key),
    .way_enable          (way_enable),
    .ports_open          (ports_open),
    .miss_free           (miss_free),
    .miss_incoming       (miss_incoming),
    .response_idle       (response_idle),
    .takeover_request    (takeover_request),
    .takeover_read       (takeover_read),
    .takeover_write      (takeover_write),
    .takeover_kill_write (takeover_kill_write),
    .takeover_index      (takeover_index),
    .takeover_mode       (takeover_mode),
    .takeover_asid       (takeover_asid),
    .takeover_vmid       (takeover_vmid),
    .takeover_keep_global (takeover_keep_global),
    .probe_request       (probe_request),
    .probe_write         (probe_write),
    .probe_vpn           (probe_vpn),
    .probe_asid          (probe_asid),
    .probe_vmid          (probe_vmid),
    .probe_mode          (probe_mode),
    .relocate_request    (relocate_request),
    .relocate_hash       (relocate_hash),
    .relocate_vpn        (fill_vpn),
    .relocate_read       (relocate_read),
    .relocate_write      (relocate_write),
    .relocate_index      (relocate_index),
    .relocate_data_even  (relocate_data_even),
    .relocate_data_odd   (relocate_data_odd),
    .refresh_request     (refresh_request),
    .refresh_valid       (refresh_valid),
    .refresh_ways        (refresh_ways),
    .refresh_index       (refresh_index),
    .refresh_data        (refresh_data),
    .scrub_pending       (scrub_pending),
    .response_request    (miss_rsp_valid),
    .grant               (grant),
    .slot_owner          (slot_owner),
    .op_owner            (op_owner),
    .write_load          (write_load),
    .op                  (op),
    .write_data_even     (write_data_even),
    .write_data_odd      (write_data_odd),
    .way_hit             (way_hit),
    .way_parity_fail     (way_parity_fail),
    .way_read_data       (way_read_data),
    .way_read_index      (way_read_index),
    .relocate_result     (relocate_result),
    .result_valid        (result_valid),
    .result_hit          (result_hit),
    .result_multi_hit    (result_multi_hit),
    .result_parity_ways  (result_parity_ways),
    .result_fresh        (result_fresh),
    .result_id           (result_id),
    .result_vpn          (result_vpn),
    .result_asid         (result_asid),
    .result_vmid         (result_vmid),
    .result_entry        (result_entry),
    .result_way          (result_way),
    .result_index        (result_index),
    .result_parity_index (result_parity_index),
    .accepted            (lookup_accepted),
    .busy                (lookup_busy)
  );

  // WAY SLICES
  genvar slice;

  for (slice = 0; slice < WAYS; slice++) begin : g_way
    stlb_way #(
      .WAY (slice)
    ) u_way (
      .clk                (clk_array),
      .rst_n              (core_rst_n),
      .op                 (op),
      .write_data         (slice % 2 == 0 ? write_data_even : write_data_odd),
      .bist_active        (bist_active[slice]),
      .bist_ce            (bist_ce),
      .bist_we            (bist_we),
      .bist_addr          (bist_addr),
      .bist_background    (bist_background),
      .bist_data_invert   (bist_data_invert),
      .bist_compare       (bist_compare),
      .bist_expect_invert (bist_expect_invert),
      .bist_clear         (bist_clear),
      .bist_fail          (bist_fail[slice]),
      .read_data          (way_read_data[slice*ENTRY_BITS +: ENTRY_BITS]),
      .read_index         (way_read_index[slice*8 +: 8]),
      .hit                (way_hit[slice]),
      .parity_fail        (way_parity_fail[slice]),
      .write_enable       (array_write[slice])
    );
  end

  // RESPONSES
  stlb_response u_response (
    .clk          (clk),
    .clk_array    (clk_array),
    .rst_n        (core_rst_n),
    .hit_valid    (result_valid && result_hit),
    .hit_id       (result_id),
    .hit_ppn      (result_entry[PPN_LSB +: PPN_BITS]),
    .hit_attr     (result_entry[ATTR_LSB +: 14]),
    .hit_size     (result_entry[SIZE_LSB +: 2]),
    .miss_valid   (miss_rsp_valid),
    .miss_hit     (miss_rsp_hit),
    .miss_id      (miss_rsp_id),
    .miss_ppn     (miss_rsp_ppn),
    .miss_attr    (miss_rsp_attr),
    .miss_size    (miss_rsp_size),
    .miss_take    (miss_rsp_take),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_ready (l1_rsp_ready),
    .l1_rsp_hit   (l1_rsp_hit),
    .l1_rsp_ppn   (l1_rsp_ppn),
    .l1_rsp_attr  (l1_rsp_attr),
    .l1_rsp_size  (l1_rsp_size),
    .l1_rsp_id    (l1_rsp_id),
    .idle_next    (response_idle),
    .busy         (response_busy)
  );

  // REFRESH QUEUE
  stlb_refresh u_refresh (
    .clk                 (clk_array),
    .rst_n               (core_rst_n),
    .now                 (now),
    .drop_all            (drop_all),
    .write_load          (write_load),
    .array_write         (array_write),
    .array_index         (op.index),
    .lookup_accepted     (lookup_accepted),
    .result_valid        (result_valid),
    .result_hit          (result_hit),
    .result_fresh        (result_fresh),
    .result_entry        (result_entry),
    .result_way          (result_way),
    .result_index        (result_index),
    .result_parity_ways  (result_parity_ways),
    .result_parity_index (result_parity_index),
    .request             (refresh_request),
    .grant               (grant),
    .slot_owner          (slot_owner),
    .op_valid            (refresh_valid),
    .op_ways             (refresh_ways),
    .op_index            (refresh_index),
    .op_data             (refresh_data),
    .dropped             (refresh_dropped),
    .parity_count        (parity_count),
    .scrub_pending       (scrub_pending),
    .busy                (refresh_busy)
  );

  // INVALIDATION ENGINE
  stlb_inval u_inval (
    .clk                 (clk),
    .clk_array           (clk_array),
    .rst_n               (core_rst_n),
    .ptw_inv_valid       (ptw_inv_valid),
    .ptw_inv_ready       (ptw_inv_ready),
    .ptw_inv_kind        (ptw_inv_kind),
    .ptw_inv_vpn         (ptw_inv_vpn),
    .ptw_inv_asid        (ptw_inv_asid),
    .ptw_inv_vmid        (ptw_inv_vmid),
    .ptw_ack_valid       (ptw_ack_valid),
    .ptw_ack_ready       (ptw_ack_ready),
    .fill_busy           (fill_busy),
    .inval_busy          (inval_busy),
    .stale_mark          (stale_mark),
    .stale_kind          (stale_kind),
    .stale_vpn           (stale_vpn),
    .stale_asid          (stale_asid),
    .stale_vmid          (stale_vmid),
    .takeover_request    (takeover_request),
    .takeover_read       (takeover_read),
    .takeover_write      (takeover_write),
    .takeover_kill_write (takeover_kill_write),
    .takeover_index      (takeover_index),
    .takeover_mode       (takeover_mode),
    .takeover_asid       (takeover_asid),
    .takeover_vmid       (takeover_vmid),
    .takeover_keep_global (takeover_keep_global),
    .probe_request       (probe_request),
    .probe_write         (probe_write),
    .probe_vpn           (probe_vpn),
    .probe_asid          (probe_asid),
    .probe_vmid          (probe_vmid),
    .probe_mode          (probe_mode),
    .grant               (grant),
    .slot_owner          (slot_owner),
    .commit_request      (commit_request),
    .commit_done         (commit_done),
    .bist_request        (bist_request),
    .bist_grant          (bist_grant),
    .lookup_busy         (lookup_busy),
    .refresh_busy        (refresh_busy),
    .relocate_busy       (relocate_busy),
    .ports_open          (ports_open),
    .miss_open           (miss_open),
    .flush_active        (flush_active),
    .drop_all            (drop_all),
    .busy                (inval_unit_busy)
  );

  // RELOCATION ENGINE
  stlb_relocate #(
    .CANDIDATES (CANDIDATES)
  ) u_relocate (
    .clk                (clk_relocate),
    .rst_n              (core_rst_n),
    .start              (insert_start),
    .fill_vpn           (fill_vpn),
    .fill_asid          (fill_asid),
    .fill_vmid          (fill_vmid),
    .fill_ppn           (fill_ppn),
    .fill_attr          (fill_attr),
    .fill_size          (fill_size),
    .fill_global        (fill_global),
    .done               (insert_done),
    .written            (insert_written),
    .key                (key),
    .way_enable         (way_enable),
    .epoch              (epoch),
    .parity_inject      (parity_inject),
    .parity_inject_done (parity_inject_done),
    .now                (now),
    .request            (relocate_request),
    .grant              (grant),
    .slot_owner         (slot_owner),
    .op_owner           (op_owner),
    .op_hash            (relocate_hash),
    .op_read            (relocate_read),
    .op_write           (relocate_write),
    .op_index           (relocate_index),
    .op_data_even       (relocate_data_even),
    .op_data_odd        (relocate_data_odd),
    .result             (relocate_result),
    .way_read_data      (way_read_data),
    .way_read_index     (way_read_index),
    .busy               (relocate_busy)
  );

  // MISS QUEUE
  stlb_missq u_missq (
    .clk             (clk),
    .clk_missq       (clk_missq),
    .rst_n           (core_rst_n),
    .result_valid    (result_valid),
    .result_hit      (result_hit),
    .result_id       (result_id),
    .result_vpn      (result_vpn),
    .result_asid     (result_asid),
    .result_vmid     (result_vmid),
    .free_count      (miss_free),
    .incoming        (miss_incoming),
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
    .ports_open      (ports_open),
    .miss_open       (miss_open),
    .stale_mark      (stale_mark),
    .stale_kind      (stale_kind),
    .stale_vpn       (stale_vpn),
    .stale_asid      (stale_asid),
    .stale_vmid      (stale_vmid),
    .inval_busy      (inval_busy),
    .fill_busy       (fill_busy),
    .rsp_valid       (miss_rsp_valid),
    .rsp_hit         (miss_rsp_hit),
    .rsp_id          (miss_rsp_id),
    .rsp_ppn         (miss_rsp_ppn),
    .rsp_attr        (miss_rsp_attr),
    .rsp_size        (miss_rsp_size),
    .rsp_take        (miss_rsp_take),
    .insert_start    (insert_start),
    .fill_vpn        (fill_vpn),
    .fill_asid       (fill_asid),
    .fill_vmid       (fill_vmid),
    .fill_ppn        (fill_ppn),
    .fill_attr       (fill_attr),
    .fill_size       (fill_size),
    .fill_global     (fill_global),
    .insert_done     (insert_done),
    .insert_written  (insert_written),
    .count_miss      (count_miss),
    .count_fill      (count_fill),
    .count_bad_fill  (count_bad_fill),
    .busy            (missq_busy)
  );

  // REGISTER BLOCK
  assign count_event = {
    refresh_dropped,
    count_bad_fill,
    parity_count != '0,
    result_valid && result_multi_hit,
    count_fill,
    count_miss,
    result_valid && result_hit,
    lookup_accepted
  };

  stlb_regs u_regs (
    .clk                (clk),
    .clk_axi            (clk_axi),
    .core_rst_n         (core_rst_n),
    .core_rst_axi_n     (core_rst_axi_n),
    .axi_aresetn        (axi_aresetn),
    .scan_en            (scan_en),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .key                (key),
    .way_enable         (way_enable),
    .epoch              (epoch),
    .commit_request     (commit_request),
    .commit_done        (commit_done),
    .flush_active       (flush_active),
    .bist_owns          (bist_grant),
    .parity_inject      (parity_inject),
    .parity_inject_done (parity_inject_done),
    .count_event        (count_event),
    .parity_count       (parity_count)
  );

  // TEST ACCESS
  stlb_tap u_tap (
    .tap_tck             (tap_tck),
    .tap_trst_n          (tap_trst_n),
    .tap_tms             (tap_tms),
    .tap_tdi             (tap_tdi),
    .tap_tdo             (tap_tdo),
    .mbist_run           (mbist_run),
    .mbist_status        (mbist_status),
    .mbist_status_toggle (mbist_status_toggle),
    .mbist_status_ack    (mbist_status_ack)
  );

  stlb_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .run_async        (mbist_run),
    .request          (bist_request),
    .grant            (bist_grant),
    .active           (bist_active),
    .sram_ce          (bist_ce),
    .sram_we          (bist_we),
    .sram_addr        (bist_addr),
    .background       (bist_background),
    .data_invert      (bist_data_invert),
    .compare          (bist_compare),
    .expect_invert    (bist_expect_invert),
    .clear            (bist_clear),
    .fail             (bist_fail),
    .status           (mbist_status),
    .status_toggle    (mbist_status_toggle),
    .status_ack_async (mbist_status_ack),
    .tap_reset_async  (tap_trst_n)
  );

endmodule
