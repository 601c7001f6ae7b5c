// Relocation engine: candidate walk from both roots, victim choice and the moves that insert a fill.
module stlb_relocate
  import stlb_pkg::*;
#(
  parameter int CANDIDATES = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  input  logic [VPN_BITS-1:0]        fill_vpn,
  input  logic [15:0]                fill_asid,
  input  logic [7:0]                 fill_vmid,
  input  logic [PPN_BITS-1:0]        fill_ppn,
  input  logic [13:0]                fill_attr,
  input  logic [1:0]                 fill_size,
  input  logic                       fill_global,
  output logic                       done,
  output logic                       written,

  input  logic [KEY_BUS_BITS-1:0]    key,
  input  logic [WAYS-1:0]            way_enable,
  input  logic [7:0]                 epoch,
  input  logic [1:0]                 parity_inject,
  output logic                       parity_inject_done,
  output logic [7:0]                 now,

  output logic                       request,
  input  owner_t                     grant,
  input  owner_t                     slot_owner,
  input  owner_t                     op_owner,
  output logic                       op_hash,
  output logic [WAYS-1:0]            op_read,
  output logic [WAYS-1:0]            op_write,
  output logic [WAYS*8-1:0]          op_index,
  output logic [ENTRY_BITS-1:0]      op_data_even,
  output logic [ENTRY_BITS-1:0]      op_data_odd,

  input  logic                       result,
  input  logic [WAYS*ENTRY_BITS-1:0] way_read_data,
  input  logic [WAYS*8-1:0]          way_read_index,

  output logic                       busy
);

  localparam int LEVELS = CANDIDATES / 2;
  localparam int LEVEL_BITS = $clog2(LEVELS);

  typedef enum logic [1:0] {
    RELOC_IDLE,
    RELOC_ROOT,
    RELOC_WALK,
    RELOC_WRITE
  } reloc_state_t;

  reloc_state_t state;
  logic [1:0] pair_q;
  logic [1:0] root_enable_q;
  logic [ENTRY_BITS-1:0] new_entry_q;
  logic [LEVEL_BITS-1:0] level_q;
  logic [1:0] live_q;
  logic [1:0] next_read_q;
  logic [7:0] next_index_q [2];
  logic awaiting_q;
  logic evaluate_q;
  logic issued_q;
  logic [1:0] inflight_q;

  // Candidate store, one row per level and chain
  logic [ENTRY_BITS-1:0] store_entry [2][LEVELS];
  logic [7:0] store_index [2][LEVELS];
  logic store_read [2][LEVELS];

  // Level just read, as captured from the way slices
  logic [1:0] current_read_q;
  logic [1:0] current_valid_q;
  logic [1:0] current_present_q;
  logic [7:0] current_age_q [2];
  logic [VPN_BITS-1:0] current_page_q [2];

  // Victim
  logic [9:0] best_rank_q;
  logic best_chain_q;
  logic [LEVEL_BITS-1:0] best_level_q;
  logic [1:0] present_q;
  logic [LEVEL_BITS:0] write_level_q;

  // Stamp
  logic [8:0] stamp_fills_q;
  logic [8:0] epoch_length;

  // Capture
  logic [1:0] chain_read;
  logic [ENTRY_BITS-1:0] chain_entry [2];
  logic [7:0] chain_index [2];

  // Evaluation
  logic [2:0] next_way [2];
  logic [7:0] next_index [2];
  logic [1:0] visited;
  logic [1:0] chain_continue;
  logic [9:0] chain_rank [2];
  logic [9:0] rank_after_low;
  logic chain_after_low;
  logic [LEVEL_BITS-1:0] level_after_low;
  logic [9:0] rank_after;
  logic chain_after;
  logic [LEVEL_BITS-1:0] level_after;
  logic low_chain;
  logic walk_more;
  logic last_level;
  logic op_load;
  logic writes_left;

  // Write step
  logic [LEVEL_BITS-1:0] step_level;
  logic [LEVEL_BITS-1:0] step_below;
  logic [LEVEL_BITS-1:0] step_below_two;
  logic step_pair_write;
  logic [ENTRY_BITS-1:0] step_source_a;
  logic [ENTRY_BITS-1:0] step_source_b;
  logic step_way_a;
  logic [ENTRY_BITS-1:0] injected_entry;

  // Fields of the active pair, even way first
  logic [1:0] side_read;
  logic [1:0] side_write;
  logic [7:0] side_index [2];

  function automatic logic [ENTRY_BITS-1:0] build_entry(
    input logic [VPN_BITS-1:0] vpn,
    input logic [15:0] asid,
    input logic [7:0] vmid,
    input logic [PPN_BITS-1:0] ppn,
    input logic [13:0] attr,
    input logic [1:0] size,
    input logic global_page,
    input logic [7:0] stamp
  );
    logic [ENTRY_BITS-1:0] entry;
    entry = {1'b1, size, global_page, vmid, asid, vpn & vpn_mask(size), ppn & ppn_mask(size), attr, stamp, 2'b00};
    entry[1:0] = entry_parity(entry);
    return entry;
  endfunction

  assign op_load = slot_owner == OWNER_RELOCATE;
  assign epoch_length = epoch == 8'd0 ? 9'd256 : {1'b0, epoch};
  assign last_level = 32'(level_q) + 1 >= LEVELS;

  // CAPTURE
  // Chain c reads way 2p + (c XOR level parity). The way results are registered here before any decision.
  always_comb begin
    for (int chain = 0; chain < 2; chain++) begin
      logic [2:0] way;
      way = {pair_q, 1'(chain) ^ level_q[0]};
      chain_read[chain] = level_q == '0 ? root_enable_q[chain] : live_q[chain];
      chain_entry[chain] = way_read_data[way*ENTRY_BITS +: ENTRY_BITS];
      chain_index[chain] = way_read_index[way*8 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (result) begin
      for (int chain = 0; chain < 2; chain++) begin
        current_read_q[chain] <= chain_read[chain];
        current_valid_q[chain] <= chain_entry[chain][VALID_BIT] && !parity_error(chain_entry[chain]);
        current_present_q[chain] <= chain_read[chain] && chain_entry[chain][VALID_BIT] && !parity_error(chain_entry[chain])
                                 && chain_entry[chain][SIZE_LSB +: 2] == new_entry_q[SIZE_LSB +: 2]
                                 && chain_entry[chain][VPN_LSB +: VPN_BITS] == new_entry_q[VPN_LSB +: VPN_BITS]
                                 && chain_entry[chain][VMID_LSB +: 8] == new_entry_q[VMID_LSB +: 8]
                                 && (chain_entry[chain][ASID_LSB +: 16] == new_entry_q[ASID_LSB +: 16]
                                     || (chain_entry[chain][GLOBAL_BIT] && new_entry_q[GLOBAL_BIT]));
        current_age_q[chain] <= now - chain_entry[chain][STAMP_LSB +: 8];
        current_page_q[chain] <= vpn_at_size(chain_entry[chain][VPN_LSB +: VPN_BITS], chain_entry[chain][SIZE_LSB +: 2]);
      end
    end
  end

  // LEVEL EVALUATION
  // The occupant's other position is in the other way of the pair, at the hash of its own page number.
  always_comb begin
    for (int chain = 0; chain < 2; chain++) begin
      next_way[chain] = {pair_q, 1'(chain) ^ level_q[0] ^ 1'b1};
      next_index[chain] = hash_index(key[next_way[chain]*KEY_ROW_BITS +: KEY_ROW_BITS], current_page_q[chain]);
      chain_rank[chain] = current_valid_q[chain] ? {2'b00, current_age_q[chain]} + 10'd1 : 10'd257;
    end
  end

  // A position already read by either chain ends the chain.
  always_comb begin
    for (int chain = 0; chain < 2; chain++) begin
      visited[chain] = 1'b0;
      for (int other = 0; other < 2; other++) begin
        for (int level = 0; level < LEVELS; level++) begin
          if (store_read[other][level] && 1'(level) == (1'(other) ^ 1'(chain) ^ level_q[0] ^ 1'b1) && store_index[other][level] == next_index[chain]) begin
            visited[chain] = 1'b1;
          end
        end
      end
      chain_continue[chain] = current_read_q[chain] && current_valid_q[chain] && !visited[chain] && way_enable[next_way[chain]] && !last_level;
    end
  end

  // Ties go to the shallower level and then to the chain in the even way.
  assign low_chain = level_q[0];

  always_comb begin
    rank_after_low = best_rank_q;
    chain_after_low = best_chain_q;
    level_after_low = best_level_q;
    if (current_read_q[low_chain] && chain_rank[low_chain] > best_rank_q) begin
      rank_after_low = chain_rank[low_chain];
      chain_after_low = low_chain;
      level_after_low = level_q;
    end
    rank_after = rank_after_low;
    chain_after = chain_after_low;
    level_after = level_after_low;
    if (current_read_q[!low_chain] && chain_rank[!low_chain] > rank_after_low) begin
      rank_after = chain_rank[!low_chain];
      chain_after = !low_chain;
      level_after = level_q;
    end
  end

  // Nothing ranks above an invalid entry, so the walk ends when one is found.
  assign walk_more = chain_continue != '0 && rank_after != 10'd257;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RELOC_IDLE;
      awaiting_q <= 1'b0;
      evaluate_q <= 1'b0;
      issued_q <= 1'b0;
      inflight_q <= '0;
      request <= 1'b0;
      done <= 1'b0;
      parity_inject_done <= 1'b0;
    end else begin
      done <= 1'b0;
      parity_inject_done <= 1'b0;
      evaluate_q <= result;
      issued_q <= op_owner == OWNER_RELOCATE;
      inflight_q <= inflight_q + 2'(grant == OWNER_RELOCATE) - 2'(op_load);
      case (state)
        RELOC_IDLE: begin
          if (start) begin
            level_q <= '0;
            if (way_enable[{pair_of(fill_size, rotation(fill_vpn)), 1'b0}] || way_enable[{pair_of(fill_size, rotation(fill_vpn)), 1'b1}]) begin
              state <= RELOC_ROOT;
              request <= 1'b1;
            end else begin
              done <= 1'b1;
            end
          end
        end
        RELOC_ROOT: begin
          if (grant == OWNER_RELOCATE) begin
            request <= 1'b0;
          end
          if (op_load) begin
            awaiting_q <= 1'b1;
            state <= RELOC_WALK;
          end
        end
        RELOC_WALK: begin
          // The next level is booked before this one returns. If the walk ends, the writes use that slot.
          if (grant == OWNER_RELOCATE) begin
            request <= 1'b0;
          end else if (issued_q && awaiting_q && !evaluate_q && !last_level) begin
            request <= 1'b1;
          end
          if (op_load && !awaiting_q) begin
            awaiting_q <= 1'b1;
          end
          if (evaluate_q) begin
            awaiting_q <= 1'b0;
            if (walk_more && !(level_q == '0 && current_present_q != '0)) begin
              level_q <= level_q + 1'b1;
            end else begin
              state <= RELOC_WRITE;
              request <= inflight_q == '0 && grant != OWNER_RELOCATE;
            end
          end
        end
        default: begin
          if (grant == OWNER_RELOCATE) begin
            request <= 1'b0;
          end else if (!request && writes_left && inflight_q == '0) begin
            request <= 1'b1;
          end
          if (op_load && write_level_q <= (LEVEL_BITS+1)'(1)) begin
            state <= RELOC_IDLE;
            done <= 1'b1;
            parity_inject_done <= parity_inject != '0;
          end
        end
      endcase
    end
  end

  // The following write is booked only after the previous one has loaded.
  assign writes_left = write_level_q > (LEVEL_BITS+1)'(1) || !op_load;

  // Walk registers
  always_ff @(posedge clk) begin
    if (state == RELOC_IDLE && start) begin
      pair_q <= pair_of(fill_size, rotation(fill_vpn));
      root_enable_q <= {way_enable[{pair_of(fill_size, rotation(fill_vpn)), 1'b1}], way_enable[{pair_of(fill_size, rotation(fill_vpn)), 1'b0}]};
      new_entry_q <= build_entry(fill_vpn, fill_asid, fill_vmid, fill_ppn, fill_attr, fill_size, fill_global, now);
      live_q <= '0;
      best_rank_q <= '0;
      best_chain_q <= 1'b0;
      best_level_q <= '0;
      present_q <= '0;
    end else if (state == RELOC_WALK && evaluate_q) begin
      live_q <= chain_continue;
      best_rank_q <= rank_after;
      best_chain_q <= chain_after;
      best_level_q <= level_after;
      // Only the first present copy is updated, because two copies never rest in the array.
      present_q <= level_q != '0 ? 2'b00 : current_present_q[0] ? 2'b01 : current_present_q;
      next_index_q[0] <= next_index[0];
      next_index_q[1] <= next_index[1];
      next_read_q <= walk_more ? chain_continue : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RELOC_IDLE && start) begin
      for (int chain = 0; chain < 2; chain++) begin
        for (int level = 0; level < LEVELS; level++) begin
          store_read[chain][level] <= 1'b0;
        end
      end
    end else if (state == RELOC_WALK && result) begin
      for (int chain = 0; chain < 2; chain++) begin
        for (int level = 0; level < LEVELS; level++) begin
          if (level_q == LEVEL_BITS'(level)) begin
            store_read[chain][level] <= chain_read[chain];
            store_entry[chain][level] <= chain_entry[chain];
            store_index[chain][level] <= chain_index[chain];
          end
        end
      end
    end
  end

  // Write level counts down from the victim by two per slot.
  always_ff @(posedge clk) begin
    if (state == RELOC_WALK && evaluate_q) begin
      write_level_q <= level_q == '0 && current_present_q != '0 ? '0 : {1'b0, level_after};
    end else if (state == RELOC_WRITE && op_load) begin
      write_level_q <= write_level_q - (LEVEL_BITS+1)'(2);
    end
  end

  // The miss queue holds the fill for a few cycles after an insertion that wrote the array.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (state == RELOC_IDLE && start) begin
      written <= 1'b0;
    end else if (op_load && state == RELOC_WRITE) begin
      written <= 1'b1;
    end
  end

  // STAMP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      stamp_fills_q <= '0;
    end else if (state == RELOC_WRITE && op_load && write_level_q <= (LEVEL_BITS+1)'(1)) begin
      if (stamp_fills_q + 9'd1 >= epoch_length) begin
        now <= now + 8'd1;
        stamp_fills_q <= '0;
      end else begin
        stamp_fills_q <= stamp_fills_q + 9'd1;
      end
    end
  end

  // OPERATION FIELDS
  // Positions along the victim chain alternate between the two ways, so each slot writes one entry per way.
  assign step_level = write_level_q[LEVEL_BITS-1:0];
  assign step_pair_write = write_level_q != '0;
  assign injected_entry = {new_entry_q[ENTRY_BITS-1:2], new_entry_q[1:0] ^ parity_inject};
  assign step_below = step_level == '0 ? '0 : step_level - LEVEL_BITS'(1);
  assign step_below_two = step_level <= LEVEL_BITS'(1) ? '0 : step_level - LEVEL_BITS'(2);
  assign step_source_a = step_level == '0 ? injected_entry : store_entry[best_chain_q][step_below];
  assign step_source_b = step_level <= LEVEL_BITS'(1) ? injected_entry : store_entry[best_chain_q][step_below_two];
  assign step_way_a = best_chain_q ^ step_level[0];

  always_comb begin
    op_hash = 1'b0;
    side_read = '0;
    side_write = '0;
    side_index[0] = '0;
    side_index[1] = '0;
    op_data_even = injected_entry;
    op_data_odd = injected_entry;
    case (state)
      RELOC_ROOT: begin
        op_hash = 1'b1;
        side_read = root_enable_q;
      end
      RELOC_WALK: begin
        side_read[0] = next_read_q[level_q[0]] && !awaiting_q;
        side_read[1] = next_read_q[!level_q[0]] && !awaiting_q;
        side_index[0] = next_index_q[level_q[0]];
        side_index[1] = next_index_q[!level_q[0]];
      end
      RELOC_WRITE: begin
        // A present copy is rewritten in place in a single slot.
        if (present_q != '0) begin
          side_write = present_q;
          side_index[0] = store_index[0][0];
          side_index[1] = store_index[1][0];
        end else begin
          side_write = step_way_a ? {1'b1, step_pair_write} : {step_pair_write, 1'b1};
          side_index[0] = step_way_a ? store_index[best_chain_q][step_below] : store_index[best_chain_q][step_level];
          side_index[1] = step_way_a ? store_index[best_chain_q][step_level] : store_index[best_chain_q][step_below];
          op_data_even = step_way_a ? step_source_b : step_source_a;
          op_data_odd = step_way_a ? step_source_a : step_source_b;
        end
      end
      default: begin
      end
    endcase
  end

  // Each way takes its pair's fields through a constant index. Yosys turns a write at a computed offset into a
  // part-select with a negative base, which Verilator evaluates as zero when it simulates that netlist.
  always_comb begin
    op_read = '0;
    op_write = '0;
    op_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (pair_q == 2'(way / 2)) begin
        op_read[way] = side_read[way % 2];
        op_write[way] = side_write[way % 2];
        op_index[way*8 +: 8] = side_index[way % 2];
      end
    end
  end

  // The clock stays on for the edge that clears the done pulses.
  assign busy = state != RELOC_IDLE || start || done || parity_inject_done;

endmodule
