// Miss queue: sixteen pages in flight, pending table by request ID, walker miss and fill ports.
module stlb_missq
  import stlb_pkg::*;
(
  input  logic                clk,
  input  logic                clk_missq,
  input  logic                rst_n,

  input  logic                result_valid,
  input  logic                result_hit,
  input  logic [5:0]          result_id,
  input  logic [VPN_BITS-1:0] result_vpn,
  input  logic [15:0]         result_asid,
  input  logic [7:0]          result_vmid,
  output logic [4:0]          free_count,
  output logic                incoming,

  output logic                ptw_miss_valid,
  input  logic                ptw_miss_ready,
  output logic [3:0]          ptw_miss_tag,
  output logic [VPN_BITS-1:0] ptw_miss_vpn,
  output logic [15:0]         ptw_miss_asid,
  output logic [7:0]          ptw_miss_vmid,

  input  logic                ptw_fill_valid,
  output logic                ptw_fill_ready,
  input  logic [3:0]          ptw_fill_tag,
  input  logic [VPN_BITS-1:0] ptw_fill_vpn,
  input  logic [15:0]         ptw_fill_asid,
  input  logic [7:0]          ptw_fill_vmid,
  input  logic [PPN_BITS-1:0] ptw_fill_ppn,
  input  logic [13:0]         ptw_fill_attr,
  input  logic [1:0]          ptw_fill_size,
  input  logic                ptw_fill_global,
  input  logic                ptw_fill_fault,

  input  logic                ports_open,
  input  logic                miss_open,
  input  logic                stale_mark,
  input  logic [2:0]          stale_kind,
  input  logic [VPN_BITS-1:0] stale_vpn,
  input  logic [15:0]         stale_asid,
  input  logic [7:0]          stale_vmid,
  input  logic                inval_busy,
  output logic                fill_busy,

  output logic                rsp_valid,
  output logic                rsp_hit,
  output logic [5:0]          rsp_id,
  output logic [PPN_BITS-1:0] rsp_ppn,
  output logic [13:0]         rsp_attr,
  output logic [1:0]          rsp_size,
  input  logic                rsp_take,

  output logic                insert_start,
  output logic [VPN_BITS-1:0] fill_vpn,
  output logic [15:0]         fill_asid,
  output logic [7:0]          fill_vmid,
  output logic [PPN_BITS-1:0] fill_ppn,
  output logic [13:0]         fill_attr,
  output logic [1:0]          fill_size,
  output logic                fill_global,
  input  logic                insert_done,
  input  logic                insert_written,

  output logic                count_miss,
  output logic                count_fill,
  output logic                count_bad_fill,
  output logic                busy
);

  localparam int RELEASE_DELAY = 6;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_SEND,
    ENTRY_WAIT,
    ENTRY_HELD
  } entry_state_t;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_ORDER,
    FILL_INIT,
    FILL_ANSWER,
    FILL_INSERT,
    FILL_RELEASE
  } fill_phase_t;

  // Entries
  entry_state_t state [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] stale_q;
  logic [MISS_ENTRIES-1:0] concerned;
  logic [VPN_BITS-1:0] key_vpn [MISS_ENTRIES];
  logic [15:0] key_asid [MISS_ENTRIES];
  logic [7:0] key_vmid [MISS_ENTRIES];
  logic [4:0] free_q;

  // Pending table
  logic [IDS-1:0] pending_valid_q;
  logic [3:0] pending_entry [IDS];
  logic [IDS-1:0] answer_q;
  logic [IDS-1:0] first_answers_q;
  logic [IDS-1:0] answer_pick;

  // Incoming miss
  logic miss_valid_q;
  logic [5:0] miss_id_q;
  logic [VPN_BITS-1:0] miss_vpn_q;
  logic [15:0] miss_asid_q;
  logic [7:0] miss_vmid_q;
  logic [MISS_ENTRIES-1:0] key_match;
  logic merge;
  logic [3:0] merge_entry;
  logic [3:0] free_entry;
  logic allocate;
  logic [3:0] target_entry;
  logic merge_to_held;

  // Walker miss port
  logic miss_port_valid_q;
  logic [MISS_ENTRIES-1:0] send_pending;
  logic [3:0] send_entry;
  logic miss_sent;

  // Held fill
  logic fill_valid_q;
  logic fill_ready_q;
  logic fill_accept;
  logic [3:0] fill_tag_q;
  logic fill_fault_q;
  logic behind_inval_q;
  fill_phase_t phase;
  logic fill_check;
  logic fill_key_match;
  logic fill_waiting;
  logic fill_good;
  logic fill_stale;
  logic fill_release;
  logic closing;
  logic [2:0] release_count_q;
  logic [MISS_ENTRIES-1:0] covered;
  logic [MISS_ENTRIES-1:0] covered_q;
  logic [IDS-1:0] answer_init;
  logic [5:0] answer_id;
  logic answer_load;

  // INCOMING MISSES
  always_ff @(posedge clk_missq) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
    end else begin
      miss_valid_q <= result_valid && !result_hit;
    end
  end

  always_ff @(posedge clk_missq) begin
    if (result_valid && !result_hit) begin
      miss_id_q <= result_id;
      miss_vpn_q <= result_vpn;
      miss_asid_q <= result_asid;
      miss_vmid_q <= result_vmid;
    end
  end

  assign incoming = miss_valid_q;

  // A miss merges into any allocated entry of its key, including one allocated at the last edge.
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      key_match[entry] = state[entry] != ENTRY_FREE && !(closing && fill_tag_q == 4'(entry))
                      && key_vpn[entry] == miss_vpn_q && key_asid[entry] == miss_asid_q && key_vmid[entry] == miss_vmid_q;
    end
  end

  always_comb begin
    merge_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (key_match[entry]) begin
        merge_entry = 4'(entry);
      end
    end
    free_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (state[entry] == ENTRY_FREE) begin
        free_entry = 4'(entry);
      end
    end
  end

  assign merge = miss_valid_q && key_match != '0;
  assign allocate = miss_valid_q && key_match == '0;
  assign target_entry = merge ? merge_entry : free_entry;
  assign merge_to_held = miss_valid_q && key_match[fill_tag_q] && state[fill_tag_q] == ENTRY_HELD;
  assign count_miss = miss_valid_q;

  // WALKER MISS PORT
  assign ptw_miss_valid = miss_port_valid_q && rst_n;
  assign miss_sent = miss_port_valid_q && ptw_miss_ready;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      send_pending[entry] = state[entry] == ENTRY_SEND;
    end
    send_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (send_pending[entry]) begin
        send_entry = 4'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_port_valid_q <= 1'b0;
    end else if (miss_sent) begin
      miss_port_valid_q <= 1'b0;
    end else if (!miss_port_valid_q && send_pending != '0 && miss_open) begin
      miss_port_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!miss_port_valid_q) begin
      ptw_miss_tag <= send_entry;
      ptw_miss_vpn <= key_vpn[send_entry];
      ptw_miss_asid <= key_asid[send_entry];
      ptw_miss_vmid <= key_vmid[send_entry];
    end
  end

  // WALKER FILL PORT
  assign ptw_fill_ready = fill_ready_q && rst_n;
  assign fill_accept = ptw_fill_valid && fill_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      fill_ready_q <= 1'b0;
      behind_inval_q <= 1'b0;
    end else begin
      if (fill_accept) begin
        fill_valid_q <= 1'b1;
        behind_inval_q <= inval_busy;
      end else if (fill_release) begin
        fill_valid_q <= 1'b0;
      end else if (!inval_busy) begin
        behind_inval_q <= 1'b0;
      end
      fill_ready_q <= ports_open && !fill_accept && !(fill_valid_q && !fill_release);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_tag_q <= ptw_fill_tag;
      fill_vpn <= ptw_fill_vpn;
      fill_asid <= ptw_fill_asid;
      fill_vmid <= ptw_fill_vmid;
      fill_ppn <= ptw_fill_ppn & ppn_mask(ptw_fill_size);
      fill_attr <= ptw_fill_attr;
      fill_size <= ptw_fill_size;
      fill_global <= ptw_fill_global;
      fill_fault_q <= ptw_fill_fault;
    end
  end

  assign fill_busy = fill_valid_q;

  // FILL CHECK
  // The check runs in the first cycle after acceptance. A stale mark at the same edge spares its entry.
  assign fill_check = fill_valid_q && phase == FILL_IDLE;
  assign fill_key_match = key_vpn[fill_tag_q] == fill_vpn && key_asid[fill_tag_q] == fill_asid && key_vmid[fill_tag_q] == fill_vmid;
  assign fill_waiting = state[fill_tag_q] == ENTRY_SEND || state[fill_tag_q] == ENTRY_WAIT;
  assign fill_good = fill_check && fill_waiting && fill_key_match && !stale_q[fill_tag_q];
  assign fill_stale = fill_check && fill_waiting && fill_key_match && stale_q[fill_tag_q];
  assign count_fill = fill_good || fill_stale;
  assign count_bad_fill = fill_check && !(fill_waiting && fill_key_match);

  // Requests answered by this fill: its own entry and every waiting entry that the page covers
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      covered[entry] = (state[entry] == ENTRY_SEND || state[entry] == ENTRY_WAIT)
                  && key_vmid[entry] == fill_vmid
                  && (key_asid[entry] == fill_asid || fill_global)
                  && ((key_vpn[entry] ^ fill_vpn) & vpn_mask(fill_size)) == '0;
    end
    covered[fill_tag_q] = 1'b1;
  end

  // The covered entries are taken one cycle before the answers. Only the held entry can leave in between.
  always_ff @(posedge clk_missq) begin
    if (phase == FILL_ORDER) begin
      covered_q <= covered;
    end
  end

  always_comb begin
    for (int id = 0; id < IDS; id++) begin
      answer_init[id] = pending_valid_q[id] && covered_q[pending_entry[id]];
    end
  end

  // Requests that waited when the fill arrived go first.
  assign answer_pick = (answer_q & first_answers_q) != '0 ? answer_q & first_answers_q : answer_q;

  always_comb begin
    answer_id = '0;
    for (int id = IDS - 1; id >= 0; id--) begin
      if (answer_pick[id]) begin
        answer_id = 6'(id);
      end
    end
  end

  assign answer_load = !rsp_valid && answer_q != '0;

  always_ff @(posedge clk_missq) begin
    if (!rst_n) begin
      phase <= FILL_IDLE;
      release_count_q <= '0;
    end else begin
      case (phase)
        FILL_IDLE: begin
          if (fill_good) begin
            phase <= FILL_ORDER;
          end
        end
        FILL_ORDER: begin
          if (!(behind_inval_q && inval_busy)) begin
            phase <= FILL_INIT;
          end
        end
        FILL_INIT: begin
          phase <= FILL_ANSWER;
        end
        FILL_ANSWER: begin
          release_count_q <= fill_fault_q ? '0 : 3'(RELEASE_DELAY);
          if ((answer_q & first_answers_q) == '0) begin
            if (fill_fault_q) begin
              phase <= FILL_RELEASE;
            end else begin
              phase <= FILL_INSERT;
            end
          end
        end
        FILL_INSERT: begin
          if (insert_done) begin
            phase <= FILL_RELEASE;
          end
          release_count_q <= insert_written ? 3'(RELEASE_DELAY) : '0;
        end
        default: begin
          if (release_count_q != '0) begin
            release_count_q <= release_count_q - 3'd1;
          end else if (fill_release) begin
            phase <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  // Lookups that read the array before the last write still merge for a few cycles. After that a miss to
  // this key allocates a new entry, and the held fill only answers the requests it already has.
  assign closing = phase == FILL_RELEASE && release_count_q == '0;
  assign fill_release = (fill_check && !fill_good) || (closing && answer_q == '0 && !rsp_valid);
  // Requests that merge after the fill was taken are answered while the fill is inserted, so a stream of them cannot hold it off.
  assign insert_start = phase == FILL_ANSWER && (answer_q & first_answers_q) == '0 && !fill_fault_q;

  // RESPONSES FROM THE HELD FILL
  always_ff @(posedge clk_missq) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      answer_q <= '0;
    end else begin
      if (phase == FILL_INIT) begin
        answer_q <= answer_init | (merge_to_held ? IDS'(1) << miss_id_q : '0);
      end else begin
        answer_q <= (answer_q & ~(answer_load ? IDS'(1) << answer_id : '0)) | (merge_to_held && phase != FILL_ORDER && phase != FILL_IDLE ? IDS'(1) << miss_id_q : '0);
      end
      if (answer_load) begin
        rsp_valid <= 1'b1;
      end else if (rsp_take) begin
        rsp_valid <= 1'b0;
      end
    end
  end

  // An ID that is answered and then merges again no longer counts as waiting from the start.
  always_ff @(posedge clk_missq) begin
    if (phase == FILL_INIT) begin
      first_answers_q <= answer_init | (merge_to_held ? IDS'(1) << miss_id_q : '0);
    end else if (answer_load) begin
      first_answers_q <= first_answers_q & ~(IDS'(1) << answer_id);
    end
  end

  always_ff @(posedge clk_missq) begin
    if (answer_load) begin
      rsp_id <= answer_id;
    end
  end

  assign rsp_hit = !fill_fault_q;
  assign rsp_ppn = fill_ppn;
  assign rsp_attr = fill_attr;
  assign rsp_size = fill_size;

  // PENDING TABLE
  always_ff @(posedge clk_missq) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
    end else begin
      for (int id = 0; id < IDS; id++) begin
        if (miss_valid_q && miss_id_q == 6'(id)) begin
          pending_valid_q[id] <= 1'b1;
        end else if (answer_load && answer_id == 6'(id)) begin
          pending_valid_q[id] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_missq) begin
    if (miss_valid_q) begin
      pending_entry[miss_id_q] <= target_entry;
    end
  end

  // STALE MARKS
  // An invalidation marks only walks that may return a translation it removes. No page is larger than
  // 1 GB, so kinds 0 and 1 concern only keys in the invalidated VA's 1 GB region, and a walk for another
  // ASID returns a translation of that ASID or a global one, which kind 2 keeps.
  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      case (stale_kind)
        3'd0, 3'd1: concerned[entry] = key_vmid[entry] == stale_vmid
                                    && key_vpn[entry][VPN_BITS-1:18] == stale_vpn[VPN_BITS-1:18];
        3'd2: concerned[entry] = key_vmid[entry] == stale_vmid && key_asid[entry] == stale_asid;
        3'd3, 3'd5: concerned[entry] = key_vmid[entry] == stale_vmid;
        default: concerned[entry] = 1'b1;
      endcase
    end
  end

  // ENTRY STATES
  always_ff @(posedge clk_missq) begin
    if (!rst_n) begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        state[entry] <= ENTRY_FREE;
      end
      stale_q <= '0;
      free_q <= 5'(MISS_ENTRIES);
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (allocate && free_entry == 4'(entry)) begin
          state[entry] <= ENTRY_SEND;
          stale_q[entry] <= 1'b0;
        end else if (miss_sent && ptw_miss_tag == 4'(entry)) begin
          state[entry] <= ENTRY_WAIT;
        end else if (fill_good && fill_tag_q == 4'(entry)) begin
          state[entry] <= ENTRY_HELD;
        end else if (fill_stale && fill_tag_q == 4'(entry)) begin
          state[entry] <= ENTRY_SEND;
          stale_q[entry] <= 1'b0;
        end else if (fill_release && closing && fill_tag_q == 4'(entry)) begin
          state[entry] <= ENTRY_FREE;
        end else if (stale_mark && state[entry] == ENTRY_WAIT && concerned[entry]) begin
          stale_q[entry] <= 1'b1;
        end
      end
      free_q <= free_q - 5'(allocate) + 5'(fill_release && closing);
    end
  end

  always_ff @(posedge clk_missq) begin
    if (allocate) begin
      key_vpn[free_entry] <= miss_vpn_q;
      key_asid[free_entry] <= miss_asid_q;
      key_vmid[free_entry] <= miss_vmid_q;
    end
  end

  assign free_count = free_q;

  assign busy = miss_valid_q || miss_port_valid_q || send_pending != '0 || fill_valid_q || rsp_valid || answer_q != '0 || stale_mark;

  // Acceptance keeps a free entry for every miss in flight.
  always_ff @(posedge clk_missq) begin
    if (rst_n && allocate) begin
      assert (state[free_entry] == ENTRY_FREE);
    end
  end

endmodule
