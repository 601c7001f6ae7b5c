package stlb_model_pkg;

  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int TAGS = 16;
  localparam int IDS = 64;
  localparam int CANDIDATES = 8;
  localparam int LEVELS = CANDIDATES / 2;
  localparam int COUNTERS = 8;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Upper bound of one insertion (8 read and 5 write slots, one in every two cycles under full load)
  localparam int INSERT_CYCLES = 48;

  // Cycles after the last expected array write before a lookup outcome is taken as exact
  localparam int SETTLE_CYCLES = 100;

  // Cycles that a held fill may still answer merged requests
  localparam int HOLD_CYCLES = 1200;

  // COUNTER NUMBERS
  localparam int CNT_LOOKUPS = 0;
  localparam int CNT_HITS = 1;
  localparam int CNT_MISSES = 2;
  localparam int CNT_FILLS = 3;
  localparam int CNT_MULTI_HITS = 4;
  localparam int CNT_PARITY_ERRORS = 5;
  localparam int CNT_BAD_FILLS = 6;
  localparam int CNT_DROPPED_REFRESHES = 7;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_WAY_ENABLE = 12'h004;
  localparam logic [11:0] REG_EPOCH = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h014;
  localparam logic [11:0] REG_PARITY_INJECT = 12'h018;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h040;
  localparam logic [11:0] REG_KEY_BASE = 12'h400;
  localparam logic [31:0] BLOCK_ID = 32'h5374_4C42;
  localparam logic [31:0] IDCODE = 32'h2571_B001;

  // Expected outcome of one lookup
  typedef enum int {
    EXPECT_EITHER,
    EXPECT_HIT,
    EXPECT_MISS
  } expect_t;

  // Outcome of one fill at the walker port
  typedef enum int {
    FILL_GOOD,
    FILL_BAD,
    FILL_STALE,
    FILL_MAYBE_STALE
  } fill_class_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  size;
    logic        global_page;
    logic [7:0]  vmid;
    logic [15:0] asid;
    logic [35:0] vpn;
    logic [39:0] ppn;
    logic [13:0] attr;
    logic [7:0]  stamp;
    logic [1:0]  parity;
  } entry_t;

  typedef struct packed {
    logic [35:0] vpn;
    logic [15:0] asid;
    logic [7:0]  vmid;
  } page_key_t;

  typedef struct packed {
    logic        fault;
    logic [1:0]  size;
    logic        global_page;
    logic [39:0] ppn;
    logic [13:0] attr;
  } translation_t;

  typedef struct {
    bit        inserted;
    bit        in_place;
    int        way;
    int        index;
    bit        evicted;
    entry_t    victim;
    int        moves;
  } insert_result_t;

  typedef struct {
    bit        hit;
    bit        multi;
    int        way;
    int        index;
    entry_t    entry;
    bit        parity_seen;
    bit        parity_other;
    int        parity_entries;
  } probe_result_t;

  typedef struct {
    bit          busy;
    page_key_t   key;
    int          stale;         // 0 none, 1 maybe, 2 certain
    bit          resend_due;
    bit          resend_maybe;
    int          walks;
  } walk_t;

  typedef struct {
    bit          busy;
    page_key_t   key;
    longint      accepted_at;
    longint      stalls_at_accept;
    expect_t     outcome;
    entry_t      entry;         // the entry a predicted hit must return
    bit          fill_path;
    longint      good_fill_at;
    longint      fault_fill_at;
  } request_t;

  typedef struct {
    page_key_t     key;
    translation_t  data;
    longint        at;
    bit            maybe;
    longint        open_until;
  } fill_record_t;

  // HASHING
  function automatic int size_shift(logic [1:0] size);
    case (size)
      0: return 0;
      1: return 4;
      2: return 9;
      default: return 18;
    endcase
  endfunction

  function automatic logic [35:0] size_mask(logic [1:0] size);
    return (36'd1 << size_shift(size)) - 36'd1;
  endfunction

  function automatic logic [39:0] ppn_mask(logic [1:0] size);
    return (40'd1 << size_shift(size)) - 40'd1;
  endfunction

  function automatic logic [1:0] rotation(logic [35:0] vpn);
    logic [1:0] r;
    r = 2'b00;
    for (int b = 18; b < 36; b += 2) begin
      r[0] ^= vpn[b];
      r[1] ^= vpn[b + 1];
    end
    return r;
  endfunction

  function automatic int pair_of(int size, logic [35:0] vpn);
    return (size + int'(rotation(vpn))) % 4;
  endfunction

  function automatic int size_in_pair(int pair, logic [35:0] vpn);
    return (pair + 4 - int'(rotation(vpn))) % 4;
  endfunction

  function automatic logic [35:0] reset_key(int way, int bit_index);
    logic [63:0] product;
    product = 64'(8 * way + bit_index + 1) * 64'h9_E377_9B97;
    return product[35:0];
  endfunction

  function automatic logic [1:0] parity_of(entry_t e);
    logic [127:0] word;
    word = e;
    return {^word[127:64], ^word[63:2]};
  endfunction

  function automatic bit parity_ok(entry_t e);
    return e.parity == parity_of(e);
  endfunction

  function automatic bit entry_usable(entry_t e);
    return e.valid && parity_ok(e);
  endfunction

  // Page of an entry covers a request address
  function automatic bit covers(logic [1:0] size, logic [35:0] page_vpn, logic [35:0] vpn);
    return (page_vpn & ~size_mask(size)) == (vpn & ~size_mask(size));
  endfunction

  function automatic bit fill_covers(page_key_t fill_key, translation_t data, page_key_t key);
    return fill_key.vmid == key.vmid
        && (data.global_page || fill_key.asid == key.asid)
        && covers(data.size, fill_key.vpn, key.vpn);
  endfunction

  function automatic bit invalidation_covers(int kind, logic [35:0] vpn, logic [15:0] asid, logic [7:0] vmid,
                                             entry_t e);
    case (kind)
      0: return e.vmid == vmid && covers(e.size, e.vpn, vpn) && (e.global_page || e.asid == asid);
      1: return e.vmid == vmid && covers(e.size, e.vpn, vpn);
      2: return e.vmid == vmid && e.asid == asid && !e.global_page;
      3: return e.vmid == vmid;
      5: return e.vmid == vmid && !e.global_page;
      default: return 1'b1;
    endcase
  endfunction

  // A walk is marked stale only by an invalidation that can remove what it may return. No page is larger
  // than 1 GB, so kinds 0 and 1 reach only walks in the same 1 GB region.
  function automatic bit invalidation_concerns(int kind, logic [35:0] vpn, logic [15:0] asid, logic [7:0] vmid,
                                               page_key_t key);
    case (kind)
      0, 1: return key.vmid == vmid && key.vpn[35:18] == vpn[35:18];
      2: return key.vmid == vmid && key.asid == asid;
      3, 5: return key.vmid == vmid;
      default: return 1'b1;
    endcase
  endfunction

  // ARRAY, MISS QUEUE AND REGISTERS
  class stlb_model;

    logic [35:0]  key_active [WAYS][8];
    logic [35:0]  key_staged [WAYS][8];
    logic [7:0]   ways_active;
    logic [7:0]   ways_staged;
    logic [7:0]   epoch;
    logic [1:0]   parity_inject;
    entry_t       array [WAYS][SETS];
    bit           refreshed [WAYS][SETS];   // a refresh may have rewritten the stamp
    logic [7:0]   now;
    int           epoch_fills;

    // Candidates of the last insertion, in ranking order
    int           candidates;
    entry_t       candidate_entry [CANDIDATES];
    int           candidate_level [CANDIDATES];
    int           candidate_way [CANDIDATES];
    int           victim_candidate;

    longint       counter [COUNTERS];
    bit           counter_known [COUNTERS];

    // Contents follow the port events exactly while this is set
    bit           exact;
    bit           trace;
    longint       settle_until;
    bit           invalidation_open;
    bit           scan_dropped_parity;

    walk_t        walks [TAGS];
    request_t     requests [IDS];
    fill_record_t recent_fills [$];
    longint       inserted_at [page_key_t];
    longint       unsent_at_invalidation [page_key_t];

    function new();
      trace = 1'b0;
      reset();
    endfunction

    // CORE RESET
    function void reset();
      for (int w = 0; w < WAYS; w++) begin
        for (int i = 0; i < 8; i++) begin
          key_active[w][i] = reset_key(w, i);
          key_staged[w][i] = reset_key(w, i);
        end
        for (int s = 0; s < SETS; s++) begin
          array[w][s] = '0;
          refreshed[w][s] = 1'b0;
        end
      end
      ways_active = 8'hFF;
      ways_staged = 8'hFF;
      epoch = 8'd32;
      parity_inject = 2'b00;
      now = 8'd0;
      epoch_fills = 0;
      for (int n = 0; n < COUNTERS; n++) begin
        counter[n] = 0;
        counter_known[n] = 1'b1;
      end
      exact = 1'b1;
      settle_until = 0;
      invalidation_open = 1'b0;
      scan_dropped_parity = 1'b0;
      unsent_at_invalidation.delete();
      for (int t = 0; t < TAGS; t++) begin
        walks[t] = '{default: 0};
      end
      for (int id = 0; id < IDS; id++) begin
        clear_request(id);
      end
      recent_fills.delete();
      inserted_at.delete();
    endfunction

    function void clear_request(int id);
      requests[id].busy = 1'b0;
      requests[id].key = '0;
      requests[id].accepted_at = 0;
      requests[id].stalls_at_accept = 0;
      requests[id].outcome = EXPECT_EITHER;
      requests[id].entry = '0;
      requests[id].fill_path = 1'b0;
      requests[id].good_fill_at = -1;
      requests[id].fault_fill_at = -1;
    endfunction

    function void flush_array();
      exact = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) begin
          array[w][s] = '0;
          refreshed[w][s] = 1'b0;
        end
      end
      inserted_at.delete();
    endfunction

    function logic [7:0] index_of(int way, logic [35:0] vpn_shifted);
      logic [7:0] index;
      for (int i = 0; i < 8; i++) begin
        index[i] = ^(key_active[way][i] & vpn_shifted);
      end
      return index;
    endfunction

    function int index_for(int way, int size, logic [35:0] vpn);
      return int'(index_of(way, vpn >> size_shift(size)));
    endfunction

    function void count(int n);
      if (counter[n] < 64'hFFFF_FFFF) begin
        counter[n]++;
      end
    endfunction

    function void lose_exactness(string reason);
      if (exact && trace) begin
        $display("model: array contents no longer exact, %s", reason);
      end
      exact = 1'b0;
      counter_known[CNT_HITS] = 1'b0;
      counter_known[CNT_MISSES] = 1'b0;
      counter_known[CNT_MULTI_HITS] = 1'b0;
      counter_known[CNT_PARITY_ERRORS] = 1'b0;
      counter_known[CNT_DROPPED_REFRESHES] = 1'b0;
    endfunction

    // LOOKUP
    function probe_result_t probe(page_key_t key, bit apply);
      probe_result_t result;
      int match_count;
      result = '{default: 0};
      match_count = 0;
      for (int w = 0; w < WAYS; w++) begin
        int size;
        int index;
        entry_t e;
        if (!ways_active[w]) begin
          continue;
        end
        size = size_in_pair(w / 2, key.vpn);
        index = index_for(w, size, key.vpn);
        e = array[w][index];
        if (!e.valid) begin
          continue;
        end
        if (!parity_ok(e)) begin
          result.parity_entries++;
          if (e.size == size && e.vpn == (key.vpn & ~size_mask(size)) && e.vmid == key.vmid
              && (e.global_page || e.asid == key.asid)) begin
            result.parity_seen = 1'b1;
          end else begin
            result.parity_other = 1'b1;
          end
          if (apply) begin
            array[w][index].valid = 1'b0;
          end
          continue;
        end
        if (e.size == size && e.vpn == (key.vpn & ~size_mask(size)) && e.vmid == key.vmid
            && (e.global_page || e.asid == key.asid)) begin
          match_count++;
          if (!result.hit || size < int'(result.entry.size)) begin
            result.hit = 1'b1;
            result.way = w;
            result.index = index;
            result.entry = e;
          end
        end
      end
      result.multi = match_count > 1;
      return result;
    endfunction

    // Outcome of a lookup accepted at this cycle
    function expect_t accept_lookup(int id, page_key_t key, longint cycle, longint stalls, bit strict);
      probe_result_t result;
      expect_t outcome;
      count(CNT_LOOKUPS);
      clear_request(id);
      requests[id].busy = 1'b1;
      requests[id].key = key;
      requests[id].accepted_at = cycle;
      requests[id].stalls_at_accept = stalls;
      requests[id].good_fill_at = -1;
      requests[id].fault_fill_at = -1;
      for (int t = 0; t < TAGS; t++) begin
        if (walks[t].busy && walks[t].key == key) begin
          requests[id].fill_path = 1'b1;
        end
      end
      foreach (recent_fills[f]) begin
        if (recent_fills[f].at + HOLD_CYCLES >= cycle && fill_covers(recent_fills[f].key, recent_fills[f].data, key)) begin
          requests[id].fill_path = 1'b1;
        end
      end
      // Lookups that merge into a held fill keep its insertion from ending
      foreach (recent_fills[f]) begin
        if (recent_fills[f].open_until >= cycle && fill_covers(recent_fills[f].key, recent_fills[f].data, key)) begin
          requests[id].fill_path = 1'b1;
          if (recent_fills[f].data.fault) begin
            requests[id].fault_fill_at = recent_fills[f].at;
          end
          recent_fills[f].open_until = cycle + SETTLE_CYCLES + INSERT_CYCLES;
          if (!recent_fills[f].data.fault && recent_fills[f].open_until > settle_until) begin
            settle_until = recent_fills[f].open_until;
          end
        end
      end
      // A lookup during the scan may reach a parity-failed entry first and count it
      if (invalidation_open && scan_dropped_parity) begin
        counter_known[CNT_PARITY_ERRORS] = 1'b0;
      end
      outcome = EXPECT_EITHER;
      if (exact) begin
        result = probe(key, 1'b1);
        if (result.parity_other) begin
          counter_known[CNT_PARITY_ERRORS] = 1'b0;
        end
        // Every failed entry read counts once
        repeat (result.parity_entries) begin
          count(CNT_PARITY_ERRORS);
        end
        if (result.hit && result.entry.stamp != now) begin
          refreshed[result.way][result.index] = 1'b1;
          counter_known[CNT_DROPPED_REFRESHES] = 1'b0;
        end
        if (strict && cycle >= settle_until && exact && !invalidation_open) begin
          outcome = result.hit ? EXPECT_HIT : EXPECT_MISS;
          requests[id].entry = result.entry;
          count(result.hit ? CNT_HITS : CNT_MISSES);
          if (result.multi) begin
            count(CNT_MULTI_HITS);
          end
        end else begin
          counter_known[CNT_HITS] = 1'b0;
          counter_known[CNT_MISSES] = 1'b0;
          counter_known[CNT_MULTI_HITS] = 1'b0;
        end
      end else begin
        counter_known[CNT_HITS] = 1'b0;
        counter_known[CNT_MISSES] = 1'b0;
      end
      requests[id].outcome = outcome;
      return outcome;
    endfunction

    // INSERTION
    function insert_result_t insert(page_key_t key, translation_t data);
      insert_result_t result;
      int size;
      int pair;
      entry_t fresh;
      int chain_way [2][LEVELS];
      int chain_index [2][LEVELS];
      int chain_length [2];
      bit chain_done [2];
      bit visited [WAYS][SETS];
      int best_chain;
      int best_level;
      int best_age;

      result = '{default: 0};
      candidates = 0;
      victim_candidate = 0;
      size = data.size;
      pair = pair_of(size, key.vpn);
      if (!ways_active[2 * pair] && !ways_active[2 * pair + 1]) begin
        return result;
      end

      fresh = '0;
      fresh.valid = 1'b1;
      fresh.size = data.size;
      fresh.global_page = data.global_page;
      fresh.vmid = key.vmid;
      fresh.asid = key.asid;
      fresh.vpn = key.vpn & ~size_mask(size);
      fresh.ppn = data.ppn & ~ppn_mask(size);
      fresh.attr = data.attr;
      fresh.stamp = now;
      fresh.parity = parity_of(fresh) ^ parity_inject;
      parity_inject = 2'b00;
      result.inserted = 1'b1;

      // Present copy
      for (int side = 0; side < 2; side++) begin
        int w;
        int index;
        entry_t e;
        w = 2 * pair + side;
        if (!ways_active[w]) begin
          continue;
        end
        index = index_for(w, size, key.vpn);
        e = array[w][index];
        if (entry_usable(e) && e.size == fresh.size && e.vpn == fresh.vpn && e.vmid == fresh.vmid
            && (e.asid == fresh.asid || (e.global_page && fresh.global_page))) begin
          array[w][index] = fresh;
          refreshed[w][index] = 1'b0;
          result.in_place = 1'b1;
          result.way = w;
          result.index = index;
          advance_epoch();
          return result;
        end
      end

      // Candidate chains, one level of both chains per slot
      foreach (visited[w, s]) begin
        visited[w][s] = 1'b0;
      end
      for (int c = 0; c < 2; c++) begin
        chain_length[c] = 0;
        chain_done[c] = !ways_active[2 * pair + c];
      end
      for (int level = 0; level < LEVELS; level++) begin
        int next_way [2];
        int next_index [2];
        bit take [2];
        for (int c = 0; c < 2; c++) begin
          take[c] = 1'b0;
          if (chain_done[c]) begin
            continue;
          end
          if (level == 0) begin
            next_way[c] = 2 * pair + c;
            next_index[c] = index_for(next_way[c], size, key.vpn);
          end else begin
            entry_t previous;
            previous = array[chain_way[c][level - 1]][chain_index[c][level - 1]];
            next_way[c] = chain_way[c][level - 1] ^ 1;
            if (!ways_active[next_way[c]]) begin
              chain_done[c] = 1'b1;
              continue;
            end
            next_index[c] = index_for(next_way[c], int'(previous.size), previous.vpn);
          end
          if (visited[next_way[c]][next_index[c]]) begin
            chain_done[c] = 1'b1;
            continue;
          end
          take[c] = 1'b1;
        end
        for (int c = 0; c < 2; c++) begin
          if (take[c]) begin
            chain_way[c][level] = next_way[c];
            chain_index[c][level] = next_index[c];
            chain_length[c] = level + 1;
            visited[next_way[c]][next_index[c]] = 1'b1;
            if (!entry_usable(array[next_way[c]][next_index[c]])) begin
              chain_done[c] = 1'b1;
            end
          end
        end
      end

      // Victim is the oldest, then the shallower, then the lower way
      best_chain = -1;
      best_level = 0;
      best_age = -1;
      for (int level = 0; level < LEVELS; level++) begin
        for (int w = 2 * pair; w < 2 * pair + 2; w++) begin
          int c;
          int age;
          entry_t e;
          c = (w - 2 * pair) ^ (level & 1);
          if (level >= chain_length[c]) begin
            continue;
          end
          e = array[chain_way[c][level]][chain_index[c][level]];
          age = entry_usable(e) ? int'(8'(now - e.stamp)) : 256;
          if (entry_usable(e) && refreshed[chain_way[c][level]][chain_index[c][level]]) begin
            lose_exactness("a candidate's stamp depends on a refresh");
          end
          candidate_entry[candidates] = e;
          candidate_level[candidates] = level;
          candidate_way[candidates] = w;
          if (age > best_age) begin
            best_age = age;
            best_chain = c;
            best_level = level;
            victim_candidate = candidates;
          end
          candidates++;
        end
      end

      result.victim = array[chain_way[best_chain][best_level]][chain_index[best_chain][best_level]];
      result.evicted = entry_usable(result.victim);
      for (int level = best_level; level > 0; level--) begin
        array[chain_way[best_chain][level]][chain_index[best_chain][level]] =
          array[chain_way[best_chain][level - 1]][chain_index[best_chain][level - 1]];
        refreshed[chain_way[best_chain][level]][chain_index[best_chain][level]] =
          refreshed[chain_way[best_chain][level - 1]][chain_index[best_chain][level - 1]];
        result.moves++;
      end
      array[chain_way[best_chain][0]][chain_index[best_chain][0]] = fresh;
      refreshed[chain_way[best_chain][0]][chain_index[best_chain][0]] = 1'b0;
      result.way = chain_way[best_chain][0];
      result.index = chain_index[best_chain][0];
      advance_epoch();
      return result;
    endfunction

    function void advance_epoch();
      int fills_per_step;
      fills_per_step = (epoch == 8'd0) ? 256 : int'(epoch);
      epoch_fills++;
      if (epoch_fills >= fills_per_step) begin
        epoch_fills = 0;
        now++;
      end
    endfunction

    // INVALIDATION
    function int invalidate(int kind, logic [35:0] vpn, logic [15:0] asid, logic [7:0] vmid);
      int removed;
      removed = 0;
      scan_dropped_parity = 1'b0;
      if (kind > 5) begin
        kind = 4;
      end

      // The probe of kinds 0 and 1 writes a parity-failed entry invalid where it reads one, without counting it
      if (kind < 2) begin
        for (int w = 0; w < WAYS; w++) begin
          int index;
          if (!ways_active[w]) begin
            continue;
          end
          index = index_for(w, size_in_pair(w / 2, vpn), vpn);
          if (array[w][index].valid && !parity_ok(array[w][index])) begin
            array[w][index].valid = 1'b0;
            refreshed[w][index] = 1'b0;
          end
        end
      end

      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) begin
          entry_t e;
          e = array[w][s];
          if (!e.valid) begin
            continue;
          end
          // A scan writes a parity-failed entry invalid without counting it
          if (!parity_ok(e)) begin
            if (kind >= 2) begin
              array[w][s].valid = 1'b0;
              refreshed[w][s] = 1'b0;
              scan_dropped_parity = 1'b1;
            end
            continue;
          end
          if (invalidation_covers(kind, vpn, asid, vmid, e)) begin
            array[w][s].valid = 1'b0;
            refreshed[w][s] = 1'b0;
            removed++;
          end
        end
      end
      return removed;
    endfunction

    // Every walk out at the acceptance edge that the invalidation concerns is marked stale before the ack
    function void accept_invalidation(int kind, logic [35:0] vpn, logic [15:0] asid, logic [7:0] vmid,
                                      longint cycle);
      for (int t = 0; t < TAGS; t++) begin
        if (walks[t].busy && invalidation_concerns(kind, vpn, asid, vmid, walks[t].key)) begin
          walks[t].stale = 2;
        end
      end
      // A waiting request whose miss is not out yet may or may not hold an entry already
      for (int id = 0; id < IDS; id++) begin
        if (requests[id].busy && invalidation_concerns(kind, vpn, asid, vmid, requests[id].key)) begin
          bit walking;
          walking = 1'b0;
          for (int t = 0; t < TAGS; t++) begin
            walking |= walks[t].busy && walks[t].key == requests[id].key;
          end
          if (!walking) begin
            unsent_at_invalidation[requests[id].key] = cycle;
          end
        end
      end
    endfunction

    // WALKER PORT
    // Returns an error text, empty when the miss is legal
    function string accept_miss(int tag, page_key_t key, longint cycle);
      bit waiting;
      longint oldest;
      if (walks[tag].busy) begin
        return $sformatf("miss tag %0d sent while its walk is outstanding", tag);
      end
      for (int t = 0; t < TAGS; t++) begin
        if (walks[t].busy && walks[t].key == key) begin
          return $sformatf("second walk for page %h asid %h vmid %h (tag %0d already walking)", key.vpn,
                           key.asid, key.vmid, t);
        end
      end
      waiting = 1'b0;
      oldest = NEVER;
      for (int id = 0; id < IDS; id++) begin
        if (requests[id].busy && requests[id].key == key) begin
          waiting = 1'b1;
          if (requests[id].accepted_at < oldest) begin
            oldest = requests[id].accepted_at;
          end
          if (requests[id].outcome == EXPECT_HIT) begin
            return $sformatf("walk for page %h of request %0d that must hit", key.vpn, id);
          end
        end
      end
      if (walks[tag].resend_due) begin
        if (walks[tag].key != key) begin
          return $sformatf("tag %0d resent with another key after its stale fill", tag);
        end
      end else if (!waiting) begin
        return $sformatf("miss for page %h asid %h vmid %h that no waiting request asked for", key.vpn,
                         key.asid, key.vmid);
      end
      if (exact && inserted_at.exists(key) && oldest > inserted_at[key] + 4 && !walks[tag].resend_due
          && !walks[tag].resend_maybe) begin
        probe_result_t result;
        result = probe(key, 1'b0);
        if (result.hit) begin
          return $sformatf("second walk for page %h, which was inserted at cycle %0d and is present", key.vpn,
                           inserted_at[key]);
        end
      end
      walks[tag].busy = 1'b1;
      walks[tag].key = key;
      walks[tag].stale = 0;
      if (unsent_at_invalidation.exists(key)) begin
        if (unsent_at_invalidation[key] + 5000 > cycle) begin
          walks[tag].stale = 1;
        end
        unsent_at_invalidation.delete(key);
      end
      walks[tag].resend_due = 1'b0;
      walks[tag].resend_maybe = 1'b0;
      walks[tag].walks++;
      for (int id = 0; id < IDS; id++) begin
        if (requests[id].busy && requests[id].key == key) begin
          requests[id].fill_path = 1'b1;
        end
      end
      return "";
    endfunction

    function fill_class_t accept_fill(int tag, page_key_t key, translation_t data, longint cycle);
      fill_class_t kind;
      if (!walks[tag].busy || walks[tag].key != key) begin
        count(CNT_BAD_FILLS);
        return FILL_BAD;
      end
      walks[tag].busy = 1'b0;
      count(CNT_FILLS);
      if (walks[tag].stale == 2) begin
        walks[tag].resend_due = 1'b1;
        counter_known[CNT_FILLS] = 1'b0;
        return FILL_STALE;
      end
      kind = FILL_GOOD;
      if (walks[tag].stale == 1) begin
        // Either answered and inserted now, or discarded and walked again with the same data
        walks[tag].resend_maybe = 1'b1;
        counter_known[CNT_FILLS] = 1'b0;
        settle_until = (settle_until > cycle ? settle_until : cycle) + 1500;
        kind = FILL_MAYBE_STALE;
      end
      for (int id = 0; id < IDS; id++) begin
        if (requests[id].busy && fill_covers(key, data, requests[id].key)) begin
          requests[id].fill_path = 1'b1;
          if (data.fault) begin
            if (requests[id].fault_fill_at < 0) begin
              requests[id].fault_fill_at = cycle;
            end
          end else if (requests[id].good_fill_at < 0) begin
            requests[id].good_fill_at = cycle;
          end
        end
      end
      if (!data.fault) begin
        insert_result_t result;
        result = insert(key, data);
        if (result.inserted) begin
          inserted_at[key] = cycle;
        end
        settle_until = (settle_until > cycle + SETTLE_CYCLES ? settle_until : cycle + SETTLE_CYCLES) + INSERT_CYCLES;
      end
      // A faulted fill is only held while it answers
      recent_fills.push_back('{key: key, data: data, at: cycle, maybe: kind == FILL_MAYBE_STALE,
                                open_until: data.fault ? cycle + SETTLE_CYCLES : settle_until});
      while (recent_fills.size() > 48) begin
        void'(recent_fills.pop_front());
      end
      return kind;
    endfunction

    // Refresh that must have been written, or must have been dropped
    function bit refresh(page_key_t key, bit written = 1'b1);
      probe_result_t result;
      result = probe(key, 1'b0);
      if (!result.hit) begin
        return 1'b0;
      end
      if (written) begin
        array[result.way][result.index].stamp = now;
        array[result.way][result.index].parity = parity_of(array[result.way][result.index]);
      end
      refreshed[result.way][result.index] = 1'b0;
      return 1'b1;
    endfunction

    // RESPONSES
    function void retire(int id);
      requests[id].busy = 1'b0;
    endfunction

    function int pending_requests();
      int n;
      n = 0;
      for (int id = 0; id < IDS; id++) begin
        n += requests[id].busy;
      end
      return n;
    endfunction

    function int busy_walks();
      int n;
      n = 0;
      for (int t = 0; t < TAGS; t++) begin
        n += walks[t].busy;
      end
      return n;
    endfunction

    function bit resend_expected();
      for (int t = 0; t < TAGS; t++) begin
        if (walks[t].resend_due) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // REGISTERS
    function void commit();
      flush_array();
      for (int w = 0; w < WAYS; w++) begin
        for (int i = 0; i < 8; i++) begin
          key_active[w][i] = key_staged[w][i];
        end
      end
      ways_active = ways_staged;
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      if (strobe != 4'hF) begin
        return;
      end
      if (address >= REG_KEY_BASE && address < REG_KEY_BASE + 12'h200) begin
        int slot;
        int way;
        int bit_index;
        slot = int'(address - REG_KEY_BASE) / 8;
        way = slot / 8;
        bit_index = slot % 8;
        if (address[2]) begin
          key_staged[way][bit_index][35:32] = data[3:0];
        end else begin
          key_staged[way][bit_index][31:0] = data;
        end
        return;
      end
      case (address)
        REG_WAY_ENABLE: ways_staged = data[7:0];
        REG_EPOCH: epoch = data[7:0];
        REG_PARITY_INJECT: parity_inject = data[1:0];
        REG_COUNTER_CLEAR: begin
          for (int n = 0; n < COUNTERS; n++) begin
            if (data[n]) begin
              counter[n] = 0;
              counter_known[n] = 1'b1;
            end
          end
        end
        default: ;
      endcase
    endfunction

    // Expected read data and which bits of it are known
    function void read_register(logic [11:0] address, output logic [31:0] data, output logic [31:0] known);
      data = 32'h0;
      known = 32'hFFFF_FFFF;
      if (address >= REG_KEY_BASE && address < REG_KEY_BASE + 12'h200) begin
        int slot;
        slot = int'(address - REG_KEY_BASE) / 8;
        data = address[2] ? {28'h0, key_staged[slot / 8][slot % 8][35:32]}
                          : key_staged[slot / 8][slot % 8][31:0];
        return;
      end
      if (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 12'h020) begin
        int n;
        n = int'(address - REG_COUNTER_BASE) / 4;
        data = 32'(counter[n]);
        known = counter_known[n] ? 32'hFFFF_FFFF : 32'h0;
        return;
      end
      case (address)
        REG_ID: data = BLOCK_ID;
        REG_WAY_ENABLE: data = {24'h0, ways_staged};
        REG_EPOCH: data = {24'h0, epoch};
        REG_STATUS: data = {16'h0, ways_active, 8'h00};
        REG_PARITY_INJECT: data = {30'h0, parity_inject};
        REG_COMMIT, REG_COUNTER_CLEAR: known = 32'h0;
        default: data = 32'h0;
      endcase
    endfunction

    // COLLISIONS
    // Pages of one size and rotation whose index is equal in every way of the mask
    function void colliding_pages(logic [35:0] vpn, int size, logic [7:0] way_mask, int wanted,
                                  ref logic [35:0] found [$]);
      logic [25:0] basis_signature [26];
      logic [35:0] basis_vector [26];
      bit          basis_used [26];
      logic [35:0] null_vectors [$];
      int          bits;
      found.delete();
      bits = 36 - size_shift(size);
      for (int p = 0; p < 26; p++) begin
        basis_used[p] = 1'b0;
      end
      for (int b = 0; b < bits; b++) begin
        logic [25:0] signature;
        logic [35:0] vector;
        logic [35:0] delta;
        int          slot;
        delta = 36'd1 << (b + size_shift(size));
        signature = '0;
        slot = 0;
        for (int w = 0; w < WAYS && slot < 3; w++) begin
          if (way_mask[w]) begin
            signature[8 * slot +: 8] = index_of(w, delta >> size_shift(size));
            slot++;
          end
        end
        signature[25:24] = rotation(delta);
        vector = delta;
        for (int p = 25; p >= 0; p--) begin
          if (signature[p]) begin
            if (basis_used[p]) begin
              signature ^= basis_signature[p];
              vector ^= basis_vector[p];
            end else begin
              basis_used[p] = 1'b1;
              basis_signature[p] = signature;
              basis_vector[p] = vector;
              break;
            end
          end
        end
        if (signature == '0) begin
          null_vectors.push_back(vector);
        end
      end
      for (int k = 1; k < (1 << null_vectors.size()) && found.size() < wanted; k++) begin
        logic [35:0] candidate;
        candidate = vpn & ~size_mask(size);
        for (int n = 0; n < null_vectors.size(); n++) begin
          if (k[n]) begin
            candidate ^= null_vectors[n];
          end
        end
        found.push_back(candidate);
      end
    endfunction

  endclass

endpackage
