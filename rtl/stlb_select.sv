// Hit select: one-hot choice of the hitting way with the smallest page size.
module stlb_select
  import stlb_pkg::*;
(
  input  logic [WAYS-1:0]            hit,
  input  logic [WAYS*ENTRY_BITS-1:0] read_data,
  input  logic [WAYS*8-1:0]          read_index,
  input  logic [2*PAIRS-1:0]         pair_size,
  output logic                       any_hit,
  output logic                       multi_hit,
  output logic [2:0]                 hit_way,
  output logic [ENTRY_BITS-1:0]      hit_entry,
  output logic [7:0]                 hit_index
);

  logic [WAYS-1:0] winner;
  logic [3:0] hit_count;

  // WINNER
  // A way wins when no other hitting way holds a smaller size or sits lower in the same pair.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      winner[way] = hit[way];
      for (int other = 0; other < WAYS; other++) begin
        if (other != way && hit[other]) begin
          if (pair_size[(other/2)*2 +: 2] < pair_size[(way/2)*2 +: 2]) begin
            winner[way] = 1'b0;
          end
          if (other / 2 == way / 2 && other < way) begin
            winner[way] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    hit_count = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_count = hit_count + 4'(hit[way]);
    end
  end

  assign any_hit = hit != '0;
  assign multi_hit = hit_count > 4'd1;

  // ONE-HOT MUX
  always_comb begin
    hit_entry = '0;
    hit_index = '0;
    hit_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_entry = hit_entry | (read_data[way*ENTRY_BITS +: ENTRY_BITS] & {ENTRY_BITS{winner[way]}});
      hit_index = hit_index | (read_index[way*8 +: 8] & {8{winner[way]}});
      hit_way = hit_way | (3'(way) & {3{winner[way]}});
    end
  end

endmodule
