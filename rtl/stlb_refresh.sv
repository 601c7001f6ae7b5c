// Refresh queue for hits on old stamps, and the write-back of entries that failed parity.
module stlb_refresh
  import stlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0]            now,
  input  logic                  drop_all,
  input  logic                  write_load,
  input  logic [WAYS-1:0]       write_ways,
  input  logic [WAYS*8-1:0]     write_index,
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
  output logic [2:0]            op_way,
  output logic [7:0]            op_index,
  output logic [ENTRY_BITS-1:0] op_data,

  output logic                  dropped,
  output logic [3:0]            parity_count,
  output logic                  busy
);

  localparam int DEPTH = 4;
  localparam int SPACING = 32;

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
  logic [2:0] booked_way_q;
  logic [WAYS-1:0] scrub_valid_q;
  logic [7:0] scrub_index_q [WAYS];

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
  logic scrub_pending;
  logic [2:0] scrub_way;
  logic [WAYS-1:0] scrub_take;
  logic [WAYS-1:0] scrub_overwritten;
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
  // Each way holds one failed position until its invalid write. A failure read in a way whose write is
  // pending elsewhere, or read before a later array write, is left for the next lookup that reads it, and
  // only the positions taken are counted, so the count follows the entries written invalid.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      scrub_overwritten[way] = scrub_valid_q[way] && write_ways[way] && write_index[way*8 +: 8] == scrub_index_q[way];
      scrub_take[way] = result_valid && result_parity_ways[way] && result_fresh && !drop_all && !scrub_valid_q[way]
                     && !(write_ways[way] && write_index[way*8 +: 8] == result_parity_index[way*8 +: 8]);
    end
  end

  always_comb begin
    parity_count = '0;
    for (int way = 0; way < WAYS; way++) begin
      parity_count = parity_count + 4'(scrub_take[way]);
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (!rst_n || drop_all) begin
        scrub_valid_q[way] <= 1'b0;
      end else if (scrub_overwritten[way] || (scrub_load && booked_way_q == 3'(way))) begin
        scrub_valid_q[way] <= 1'b0;
      end else if (scrub_take[way]) begin
        scrub_valid_q[way] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (scrub_take[way]) begin
        scrub_index_q[way] <= result_parity_index[way*8 +: 8];
      end
    end
  end

  assign scrub_pending = scrub_valid_q != '0;

  always_comb begin
    scrub_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (scrub_valid_q[way]) begin
        scrub_way = 3'(way);
      end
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

  always_ff @(posedge clk) begin
    if (grant == OWNER_REFRESH) begin
      booked_way_q <= scrub_way;
    end
  end

  // OPERATION
  always_comb begin
    op_valid = 1'b0;
    op_way = queue_way[head_q];
    op_index = queue_index[head_q];
    op_data = queue_entry[head_q];
    if (booked_scrub_q) begin
      op_valid = scrub_valid_q[booked_way_q];
      op_way = booked_way_q;
      op_index = scrub_index_q[booked_way_q];
      op_data = '0;
    end else if (booked_refresh_q) begin
      op_valid = !queue_empty && !head_stale;
    end
  end

  // A queued refresh waits for lookups, which open the clock themselves.
  assign busy = request || booked_scrub_q || booked_refresh_q || (!queue_empty && head_stale);

endmodule
