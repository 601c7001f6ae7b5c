// The eight per-way H3 indexes of one address.
module stlb_hash
  import stlb_pkg::*;
(
  input  logic [PAIRS*VPN_BITS-1:0] page,
  input  logic [KEY_BUS_BITS-1:0]   key,
  output logic [WAYS*8-1:0]         index
);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      index[way*8 +: 8] = hash_index(key[way*KEY_ROW_BITS +: KEY_ROW_BITS], page[(way/2)*VPN_BITS +: VPN_BITS]);
    end
  end

endmodule
