// Refresh queue for hits on old stamps, and the write-back of entries that failed parity.
module stlb_refresh
  import stlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            now,
  input  logic                  drop_all,
  input  logic                  write_load,
  input  logic [WAYS-1:0]       array_write,
  input  logic [WAYS*8-1:0]     array_index,
  input  logic                  lookup_accepted,

  input  logic                  result_valid,
  input  logic                  result_hit,
  input  logic                  result_fresh,
  input  logic [ENTRY_BITS-1:0] result_entry,
  input  logic [2:0]            result_way,
  input  logic [7:0]            result_index,
  input  logic [WAYS-1:0]       result_parity_ways,
  input  logic [WAYS*8-1:0]     result_parity_index,

  output logic                  request,
  input  owner_t                grant,
  input  owner_t                slot_owner,
  output logic                  op_valid,
  output logic [WAYS-1:0]       op_ways,
  output logic [WAYS*8-1:0]     op_index,
  output logic [ENTRY_BITS-1:0] op_data,

  output logic                  dropped,
  output logic [3:0]            parity_count,
  output logic                  scrub_pending,
  output logic                  busy
);

  localparam int DEPTH = 4;
  localparam int SPACING = 32;
  localparam int SCRUB_DEPTH = 5;                // one lookup in each stage from acceptance to result

  logic queue_stale [DEPTH];
  logic [2:0] queue_way [DEPTH];
  logic [7:0] queue_index [DEPTH];
  logic [ENTRY_BITS-1:0] queue_entry [DEPTH];
  logic [1:0] head_q;
  logic [1:0] tail_q;
  logic [2:0] count_q;
  logic [5:0] lookups_q;
  logic booked_scrub_q;
  logic booked_refresh_q;
  logic [SCRUB_DEPTH-1:0] scrub_valid_q [WAYS];
  logic [7:0] scrub_index_q [WAYS][SCRUB_DEPTH];

  logic queue_empty;
  logic queue_full;
  logic head_stale;
  logic candidate;
  logic enqueue;
  logic full_drop;
  logic stale_drop;
  logic refresh_load;
  logic scrub_load;
  logic pop;
  logic refresh_due;
  logic [WAYS-1:0] scrub_take;
  logic [WAYS-1:0] scrub_store;
  logic [WAYS-1:0] scrub_ways;
  logic [WAYS*8-1:0] scrub_index;
  logic [SCRUB_DEPTH-1:0] scrub_live [WAYS];
  logic [SCRUB_DEPTH-1:0] scrub_next [WAYS];
  logic [SCRUB_DEPTH-1:0] scrub_free [WAYS];
  logic [SCRUB_DEPTH-1:0] scrub_written [WAYS];
  logic [SCRUB_DEPTH-1:0] scrub_known [WAYS];
  logic [ENTRY_BITS-1:0] new_entry;

  assign queue_empty = count_q == '0;
  assign queue_full = count_q == 3'(DEPTH);
  assign head_stale = queue_stale[head_q];

  // ENQUEUE
  // The new stamp changes only the low parity group.
  assign new_entry = {result_entry[ENTRY_BITS-1:10], now, result_entry[1], ^{result_entry[63:10], now}};
  assign candidate = result_valid && result_hit && result_entry[STAMP_LSB +: 8] != now && !drop_all;
  assign enqueue = candidate && !queue_full;
  assign full_drop = candidate && queue_full;

  // DEQUEUE
  assign refresh_load = slot_owner == OWNER_REFRESH && booked_refresh_q;
  assign scrub_load = slot_owner == OWNER_REFRESH && booked_scrub_q;
  assign stale_drop = !queue_empty && head_stale && !full_drop && !refresh_load;
  assign pop = (refresh_load && !queue_empty) || stale_drop;
  assign dropped = full_drop || stale_drop || (refresh_load && !queue_empty && head_stale);

  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (enqueue) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(enqueue) - 3'(pop);
    end
  end

  // A write loaded at any edge after the lookup read makes the copy stale.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (enqueue && tail_q == 2'(slot)) begin
        queue_stale[slot] <= !result_fresh || write_load;
        queue_way[slot] <= result_way;
        queue_index[slot] <= result_index;
        queue_entry[slot] <= new_entry;
      end else if (write_load) begin
        queue_stale[slot] <= 1'b1;
      end
    end
  end

  // SCRUB OF PARITY FAILURES
  // A failed entry is counted when its lookup's result comes, unless the position was written after the
  // read or is already waiting. Lookups are held off while any entry waits, so the slots of a way take
  // every failure of the lookups in flight. A drain counts its failures and leaves the writes to the
  // scan or flush that follows.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int slot = 0; slot < SCRUB_DEPTH; slot++) begin
        scrub_written[way][slot] = scrub_valid_q[way][slot] && array_write[way] && array_index[way*8 +: 8] == scrub_index_q[way][slot];
        scrub_known[way][slot] = scrub_valid_q[way][slot] && scrub_index_q[way][slot] == result_parity_index[way*8 +: 8];
      end
      scrub_take[way] = result_valid && result_parity_ways[way] && scrub_known[way] == '0
                     && !(array_write[way] && array_index[way*8 +: 8] == result_parity_index[way*8 +: 8]);
      scrub_store[way] = scrub_take[way] && !drop_all;
    end
  end

  always_comb begin
    parity_count = '0;
    for (int way = 0; way < WAYS; way++) begin
      parity_count = parity_count + 4'(scrub_take[way]);
    end
  end

  // A position written now needs no invalid-write, which would also remove the new entry.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      scrub_live[way] = scrub_valid_q[way] & ~scrub_written[way];
      scrub_next[way] = scrub_live[way] & (~scrub_live[way] + SCRUB_DEPTH'(1));
      scrub_free[way] = ~scrub_valid_q[way] & (scrub_valid_q[way] + SCRUB_DEPTH'(1));
      scrub_ways[way] = scrub_live[way] != '0;
      scrub_index[way*8 +: 8] = '0;
      for (int slot = 0; slot < SCRUB_DEPTH; slot++) begin
        if (scrub_next[way][slot]) begin
          scrub_index[way*8 +: 8] = scrub_index_q[way][slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (!rst_n || drop_all) begin
        scrub_valid_q[way] <= '0;
      end else begin
        scrub_valid_q[way] <= (scrub_valid_q[way] & ~scrub_written[way] & ~(scrub_load ? scrub_next[way] : '0))
                            | (scrub_store[way] ? scrub_free[way] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      for (int slot = 0; slot < SCRUB_DEPTH; slot++) begin
        if (scrub_store[way] && scrub_free[way][slot]) begin
          scrub_index_q[way][slot] <= result_parity_index[way*8 +: 8];
        end
      end
    end
  end

  always_comb begin
    scrub_pending = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      scrub_pending = scrub_pending || scrub_valid_q[way] != '0;
    end
  end

  // BOOKING
  assign refresh_due = lookups_q == 6'(SPACING) && !queue_empty && !head_stale;
  assign request = (scrub_pending || refresh_due) && !drop_all && !booked_scrub_q && !booked_refresh_q;

  always_ff @(posedge clk) begin
    if (!rst_n || drop_all) begin
      lookups_q <= '0;
      booked_scrub_q <= 1'b0;
      booked_refresh_q <= 1'b0;
    end else begin
      if (grant == OWNER_REFRESH && !scrub_pending) begin
        lookups_q <= '0;
      end else if (lookup_accepted && lookups_q != 6'(SPACING)) begin
        lookups_q <= lookups_q + 6'd1;
      end
      if (grant == OWNER_REFRESH) begin
        booked_scrub_q <= scrub_pending;
        booked_refresh_q <= !scrub_pending;
      end else if (slot_owner == OWNER_REFRESH) begin
        booked_scrub_q <= 1'b0;
        booked_refresh_q <= 1'b0;
      end
    end
  end

  // OPERATION
  // One slot writes the lowest waiting position of every way with a failure.
  always_comb begin
    op_valid = 1'b0;
    op_ways = WAYS'(1) << queue_way[head_q];
    op_index = {WAYS{queue_index[head_q]}};
    op_data = queue_entry[head_q];
    if (booked_scrub_q) begin
      op_valid = scrub_ways != '0;
      op_ways = scrub_ways;
      op_index = scrub_index;
      op_data = '0;
    end else if (booked_refresh_q) begin
      op_valid = !queue_empty && !head_stale;
    end
  end

  // A queued refresh waits for lookups, which open the clock themselves.
  assign busy = request || booked_scrub_q || booked_refresh_q || (!queue_empty && head_stale);

endmodule
