// Lookup pipeline: request port, hashes, array slot booking, array operation and hit stage.
module stlb_lookup
  import stlb_pkg::*;
(
  input  logic                       clk,
  input  logic                       clk_array,
  input  logic                       rst_n,

  input  logic                       l1_req_valid,
  output logic                       l1_req_ready,
  input  logic [VPN_BITS-1:0]        l1_req_vpn,
  input  logic [15:0]                l1_req_asid,
  input  logic [7:0]                 l1_req_vmid,
  input  logic [5:0]                 l1_req_id,

  input  logic [KEY_BUS_BITS-1:0]    key,
  input  logic [WAYS-1:0]            way_enable,

  input  logic                       ports_open,
  input  logic [4:0]                 miss_free,
  input  logic                       miss_incoming,
  input  logic                       response_idle,

  input  logic                       takeover_request,
  input  logic [WAYS-1:0]            takeover_read,
  input  logic [WAYS-1:0]            takeover_write,
  input  logic                       takeover_kill_write,
  input  logic [7:0]                 takeover_index,
  input  match_mode_t                takeover_mode,
  input  logic [15:0]                takeover_asid,
  input  logic [7:0]                 takeover_vmid,
  input  logic                       takeover_keep_global,

  input  logic                       probe_request,
  input  logic                       probe_write,
  input  logic [VPN_BITS-1:0]        probe_vpn,
  input  logic [15:0]                probe_asid,
  input  logic [7:0]                 probe_vmid,
  input  match_mode_t                probe_mode,

  input  logic                       relocate_request,
  input  logic                       relocate_hash,
  input  logic [VPN_BITS-1:0]        relocate_vpn,
  input  logic [WAYS-1:0]            relocate_read,
  input  logic [WAYS-1:0]            relocate_write,
  input  logic [WAYS*8-1:0]          relocate_index,
  input  logic [ENTRY_BITS-1:0]      relocate_data_even,
  input  logic [ENTRY_BITS-1:0]      relocate_data_odd,

  input  logic                       refresh_request,
  input  logic                       refresh_valid,
  input  logic [WAYS-1:0]            refresh_ways,
  input  logic [WAYS*8-1:0]          refresh_index,
  input  logic [ENTRY_BITS-1:0]      refresh_data,
  input  logic                       scrub_pending,

  input  logic                       response_request,

  output owner_t                     grant,
  output owner_t                     slot_owner,
  output owner_t                     op_owner,
  output logic                       write_load,

  output array_op_t                  op,
  output logic [ENTRY_BITS-1:0]      write_data_even,
  output logic [ENTRY_BITS-1:0]      write_data_odd,

  input  logic [WAYS-1:0]            way_hit,
  input  logic [WAYS-1:0]            way_parity_fail,
  input  logic [WAYS*ENTRY_BITS-1:0] way_read_data,
  input  logic [WAYS*8-1:0]          way_read_index,
  output logic                       relocate_result,

  output logic                       result_valid,
  output logic                       result_hit,
  output logic                       result_multi_hit,
  output logic                       result_fresh,
  output logic [5:0]                 result_id,
  output logic [VPN_BITS-1:0]        result_vpn,
  output logic [15:0]                result_asid,
  output logic [7:0]                 result_vmid,
  output logic [ENTRY_BITS-1:0]      result_entry,
  output logic [2:0]                 result_way,
  output logic [7:0]                 result_index,
  output logic [WAYS-1:0]            result_parity_ways,
  output logic [WAYS*8-1:0]          result_parity_index,

  output logic                       accepted,
  output logic                       busy
);

  // REQUEST PORT
  logic ready_q;
  logic ready_prev_q;
  logic ready_d;
  logic accept;
  logic request_valid_q;
  logic [VPN_BITS-1:0] request_vpn_q;
  logic [15:0] request_asid_q;
  logic [7:0] request_vmid_q;
  logic [5:0] request_id_q;
  logic [PAIRS*VPN_BITS-1:0] request_page_q;
  logic [2*PAIRS-1:0] request_size_q;
  logic source_load;
  logic [VPN_BITS-1:0] source_vpn;
  logic [15:0] source_asid;
  logic [7:0] source_vmid;

  // Slot booking
  owner_t grant_d;
  logic [3:0] reserved;
  logic reserve_ok;
  logic parity_hold;

  // Array operation
  logic [WAYS*8-1:0] hash_index_all;
  array_op_t op_d;
  logic op_lookup_q;
  logic [5:0] op_id_q;

  // Stages after the slot
  logic stage2_lookup_q;
  logic stage2_relocate_q;
  logic stage2_active_q;
  logic stage2_fresh_q;
  logic [5:0] stage2_id_q;
  logic [VPN_BITS-1:0] stage2_vpn_q;
  logic [15:0] stage2_asid_q;
  logic [7:0] stage2_vmid_q;
  logic [2*PAIRS-1:0] stage2_size_q;
  logic [WAYS-1:0] stage2_read_q;
  logic stage3_lookup_q;
  logic stage3_fresh_q;
  logic [5:0] stage3_id_q;
  logic [VPN_BITS-1:0] stage3_vpn_q;
  logic [15:0] stage3_asid_q;
  logic [7:0] stage3_vmid_q;
  logic [2*PAIRS-1:0] stage3_size_q;
  logic [WAYS-1:0] stage3_read_q;
  logic stage3_active_q;

  // Hit select
  logic select_hit;
  logic select_multi_hit;
  logic [2:0] select_way;
  logic [ENTRY_BITS-1:0] select_entry;
  logic [7:0] select_index;

  // The port copy of ready is forced low by reset, and the registers behind it reset at the same edge.
  assign accept = l1_req_valid && ready_q;
  assign l1_req_ready = ready_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= accept;
    end
  end

  // A booked probe or root read borrows the request register at the edge where no lookup can be accepted.
  always_comb begin
    source_load = accept || grant == OWNER_PROBE || (grant == OWNER_RELOCATE && relocate_hash);
    source_vpn = relocate_vpn;
    source_asid = probe_asid;
    source_vmid = probe_vmid;
    if (accept) begin
      source_vpn = l1_req_vpn;
      source_asid = l1_req_asid;
      source_vmid = l1_req_vmid;
    end else if (grant == OWNER_PROBE) begin
      source_vpn = probe_vpn;
    end
  end

  always_ff @(posedge clk) begin
    if (source_load) begin
      request_vpn_q <= source_vpn;
      request_asid_q <= source_asid;
      request_vmid_q <= source_vmid;
    end
    if (accept) begin
      request_page_q <= pair_pages(l1_req_vpn);
      request_size_q <= pair_sizes(l1_req_vpn);
    end else if (grant == OWNER_PROBE) begin
      request_page_q <= pair_pages(probe_vpn);
      request_size_q <= pair_sizes(probe_vpn);
    end else if (grant == OWNER_RELOCATE && relocate_hash) begin
      request_page_q <= pair_pages(relocate_vpn);
      request_size_q <= pair_sizes(relocate_vpn);
    end
    if (accept) begin
      request_id_q <= l1_req_id;
    end
  end

  assign accepted = request_valid_q;

  // SLOT BOOKING
  // A booking made at this edge owns the slot of an acceptance at the next edge, so ready drops for that edge.
  always_comb begin
    grant_d = OWNER_NONE;
    if (takeover_request) begin
      grant_d = OWNER_TAKEOVER;
    end else if (probe_request && grant != OWNER_PROBE) begin
      grant_d = OWNER_PROBE;
    end else if (relocate_request && grant != OWNER_RELOCATE) begin
      grant_d = OWNER_RELOCATE;
    end else if (refresh_request && grant != OWNER_REFRESH) begin
      grant_d = OWNER_REFRESH;
    end else if (response_request && ready_q && ready_prev_q) begin
      grant_d = OWNER_RESPONSE;
    end
  end

  always_ff @(posedge clk_array) begin
    if (!rst_n) begin
      grant <= OWNER_NONE;
      slot_owner <= OWNER_NONE;
    end else begin
      grant <= grant_d;
      slot_owner <= grant;
    end
  end

  // ACCEPTANCE
  // Every accepted lookup holds a miss-queue entry until it hits, merges or allocates.
  assign reserved = 4'(accept) + 4'(request_valid_q) + 4'(op_lookup_q) + 4'(stage2_lookup_q) + 4'(stage3_lookup_q) + 4'(result_valid && !result_hit);
  assign reserve_ok = {1'b0, miss_free} > 6'(reserved) + 6'(miss_incoming);

  // Lookups wait while a parity-failed entry does, from the stage that first sees the failure.
  assign parity_hold = scrub_pending || (stage3_lookup_q && (way_parity_fail & stage3_read_q) != '0)
                    || (result_valid && result_parity_ways != '0);
  assign ready_d = ports_open && grant_d == OWNER_NONE && reserve_ok && response_idle && !parity_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_prev_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      ready_prev_q <= ready_q;
    end
  end

  // HASHES
  stlb_hash u_hash (
    .page  (request_page_q),
    .key   (key),
    .index (hash_index_all)
  );

  // ARRAY OPERATION
  always_comb begin
    op_d = '0;
    op_d.index = hash_index_all;
    op_d.size = request_size_q;
    op_d.vpn = request_vpn_q;
    op_d.asid = request_asid_q;
    op_d.vmid = request_vmid_q;
    op_d.mode = MATCH_LOOKUP;
    case (slot_owner)
      OWNER_NONE: begin
        if (request_valid_q) begin
          op_d.read = way_enable;
        end
      end
      OWNER_TAKEOVER: begin
        op_d.read = takeover_read;
        op_d.write = takeover_write;
        op_d.kill_write = takeover_kill_write;
        op_d.capture_kill = takeover_read != '0;
        op_d.index = {WAYS{takeover_index}};
        op_d.asid = takeover_asid;
        op_d.vmid = takeover_vmid;
        op_d.mode = takeover_mode;
        // A sweep compares no page size, so size bit 0 of each pair carries kind 5's keep-global flag to the ways.
        for (int pair = 0; pair < PAIRS; pair++) begin
          op_d.size[pair*2] = takeover_keep_global;
        end
      end
      OWNER_PROBE: begin
        op_d.read = probe_write ? '0 : '1;
        op_d.kill_write = probe_write;
        op_d.capture_kill = !probe_write;
        op_d.mode = probe_mode;
      end
      OWNER_RELOCATE: begin
        op_d.read = relocate_read;
        op_d.write = relocate_write;
        if (!relocate_hash) begin
          op_d.index = relocate_index;
        end
      end
      OWNER_REFRESH: begin
        op_d.write = refresh_valid ? refresh_ways : '0;
        op_d.index = refresh_index;
      end
      default: begin
      end
    endcase
  end

  assign write_load = op_d.write != '0 || op_d.kill_write;

  always_ff @(posedge clk_array) begin
    if (!rst_n) begin
      op.read <= '0;
      op.write <= '0;
      op.kill_write <= 1'b0;
      op.capture_kill <= 1'b0;
      op_lookup_q <= 1'b0;
      op_owner <= OWNER_NONE;
    end else begin
      op.read <= op_d.read;
      op.write <= op_d.write;
      op.kill_write <= op_d.kill_write;
      op.capture_kill <= op_d.capture_kill;
      op_lookup_q <= slot_owner == OWNER_NONE && request_valid_q;
      op_owner <= slot_owner;
    end
  end

  always_ff @(posedge clk_array) begin
    op.index <= op_d.index;
    op.vpn <= op_d.vpn;
    op.asid <= op_d.asid;
    op.vmid <= op_d.vmid;
    op.size <= op_d.size;
    op.mode <= op_d.mode;
    op_id_q <= request_id_q;
  end

  // Write buses are zero for flush and invalidation writes.
  always_ff @(posedge clk_array) begin
    if (write_load) begin
      case (slot_owner)
        OWNER_RELOCATE: begin
          write_data_even <= relocate_data_even;
          write_data_odd <= relocate_data_odd;
        end
        OWNER_REFRESH: begin
          write_data_even <= refresh_data;
          write_data_odd <= refresh_data;
        end
        default: begin
          write_data_even <= '0;
          write_data_odd <= '0;
        end
      endcase
    end
  end

  // SLOT AND READ STAGES
  // A write loaded after a lookup's slot clears its fresh bit, so a refresh never restores an older copy.
  always_ff @(posedge clk_array) begin
    if (!rst_n) begin
      stage2_lookup_q <= 1'b0;
      stage2_relocate_q <= 1'b0;
      stage2_active_q <= 1'b0;
      stage3_lookup_q <= 1'b0;
      stage3_active_q <= 1'b0;
      relocate_result <= 1'b0;
    end else begin
      stage2_lookup_q <= op_lookup_q;
      stage2_relocate_q <= op_owner == OWNER_RELOCATE && op.read != '0;
      stage2_active_q <= op.read != '0;
      stage3_lookup_q <= stage2_lookup_q;
      stage3_active_q <= stage2_active_q;
      relocate_result <= stage2_relocate_q;
    end
  end

  always_ff @(posedge clk_array) begin
    stage2_fresh_q <= !write_load;
    stage2_id_q <= op_id_q;
    stage2_vpn_q <= op.vpn;
    stage2_asid_q <= op.asid;
    stage2_vmid_q <= op.vmid;
    stage2_size_q <= op.size;
    stage2_read_q <= op.read;
    stage3_fresh_q <= stage2_fresh_q && !write_load;
    stage3_id_q <= stage2_id_q;
    stage3_vpn_q <= stage2_vpn_q;
    stage3_asid_q <= stage2_asid_q;
    stage3_vmid_q <= stage2_vmid_q;
    stage3_size_q <= stage2_size_q;
    stage3_read_q <= stage2_read_q;
  end

  // HIT STAGE
  stlb_select u_select (
    .hit             (way_hit & stage3_read_q),
    .read_data       (way_read_data),
    .read_index      (way_read_index),
    .pair_size       (stage3_size_q),
    .any_hit         (select_hit),
    .multi_hit       (select_multi_hit),
    .hit_way         (select_way),
    .hit_entry       (select_entry),
    .hit_index       (select_index)
  );

  always_ff @(posedge clk_array) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage3_lookup_q;
    end
  end

  always_ff @(posedge clk_array) begin
    if (stage3_lookup_q) begin
      result_hit <= select_hit;
      result_multi_hit <= select_multi_hit;
      result_parity_ways <= way_parity_fail & stage3_read_q;
      result_fresh <= stage3_fresh_q && !write_load;
      result_id <= stage3_id_q;
      result_vpn <= stage3_vpn_q;
      result_asid <= stage3_asid_q;
      result_vmid <= stage3_vmid_q;
      result_entry <= select_entry;
      result_way <= select_way;
      result_index <= select_index;
      result_parity_index <= way_read_index;
    end
  end

  // A lookup counts in every stage, since with every way disabled it reads nothing.
  assign busy = request_valid_q || grant != OWNER_NONE || slot_owner != OWNER_NONE || op_owner != OWNER_NONE || op.read != '0 || op.write != '0 || op.kill_write
             || op_lookup_q || stage2_active_q || stage3_active_q || stage2_lookup_q || stage3_lookup_q || result_valid;

endmodule
