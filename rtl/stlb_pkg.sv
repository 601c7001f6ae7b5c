// Constants, entry layout and common functions of the STLB core.
package stlb_pkg;

  // ARRAY GEOMETRY
  localparam int WAYS = 8;
  localparam int PAIRS = 4;
  localparam int INDEX_BITS = 8;
  localparam int ENTRY_BITS = 128;
  localparam int VPN_BITS = 36;
  localparam int PPN_BITS = 40;
  localparam int KEY_BITS = 36;
  localparam int KEY_ROW_BITS = INDEX_BITS * KEY_BITS;
  localparam int KEY_BUS_BITS = WAYS * KEY_ROW_BITS;
  localparam int IDS = 64;
  localparam int MISS_ENTRIES = 16;

  // ENTRY FIELDS
  localparam int VALID_BIT = 127;
  localparam int SIZE_LSB = 125;
  localparam int GLOBAL_BIT = 124;
  localparam int VMID_LSB = 116;
  localparam int ASID_LSB = 100;
  localparam int VPN_LSB = 64;
  localparam int PPN_LSB = 24;
  localparam int ATTR_LSB = 10;
  localparam int STAMP_LSB = 2;

  // COMPARE MODES
  // Mode 0 serves lookups and invalidation kind 0, the others follow invalidation kinds 1 to 3.
  // Kind 4 reads nothing, because its sweep writes every index.
  // Kind 5 takes the VMID mode with size bit 0 set in every pair, which spares global entries.
  typedef enum logic [1:0] {
    MATCH_LOOKUP = 2'd0,
    MATCH_VA     = 2'd1,
    MATCH_ASID   = 2'd2,
    MATCH_VMID   = 2'd3
  } match_mode_t;

  // ARRAY OPERATION
  // One array slot, as fanned out to the eight way slices.
  typedef struct packed {
    logic [WAYS-1:0]            read;
    logic [WAYS-1:0]            write;
    logic                       kill_write;
    logic                       capture_kill;
    logic [WAYS*INDEX_BITS-1:0] index;
    logic [VPN_BITS-1:0]        vpn;
    logic [15:0]                asid;
    logic [7:0]                 vmid;
    logic [2*PAIRS-1:0]         size;
    match_mode_t                mode;
  } array_op_t;

  // Slot owners booked two edges ahead
  typedef enum logic [2:0] {
    OWNER_NONE     = 3'd0,
    OWNER_TAKEOVER = 3'd1,
    OWNER_PROBE    = 3'd2,
    OWNER_RELOCATE = 3'd3,
    OWNER_REFRESH  = 3'd4,
    OWNER_RESPONSE = 3'd5
  } owner_t;

  // FUNCTIONS
  function automatic logic [1:0] rotation(input logic [VPN_BITS-1:0] vpn);
    logic [1:0] r;
    r = 2'b00;
    for (int bit_index = 18; bit_index < VPN_BITS; bit_index += 2) begin
      r[0] = r[0] ^ vpn[bit_index];
      r[1] = r[1] ^ vpn[bit_index+1];
    end
    return r;
  endfunction

  function automatic logic [VPN_BITS-1:0] vpn_at_size(input logic [VPN_BITS-1:0] vpn, input logic [1:0] size);
    case (size)
      2'd0: return vpn;
      2'd1: return vpn >> 4;
      2'd2: return vpn >> 9;
      default: return vpn >> 18;
    endcase
  endfunction

  function automatic logic [VPN_BITS-1:0] vpn_mask(input logic [1:0] size);
    case (size)
      2'd0: return {VPN_BITS{1'b1}};
      2'd1: return {{(VPN_BITS-4){1'b1}}, 4'h0};
      2'd2: return {{(VPN_BITS-9){1'b1}}, 9'h0};
      default: return {{(VPN_BITS-18){1'b1}}, 18'h0};
    endcase
  endfunction

  function automatic logic [PPN_BITS-1:0] ppn_mask(input logic [1:0] size);
    case (size)
      2'd0: return {PPN_BITS{1'b1}};
      2'd1: return {{(PPN_BITS-4){1'b1}}, 4'h0};
      2'd2: return {{(PPN_BITS-9){1'b1}}, 9'h0};
      default: return {{(PPN_BITS-18){1'b1}}, 18'h0};
    endcase
  endfunction

  // H3 hash of one way: index bit i is the parity of key row i ANDed with the page number.
  function automatic logic [INDEX_BITS-1:0] hash_index(input logic [KEY_ROW_BITS-1:0] key_row, input logic [VPN_BITS-1:0] vpn_s);
    logic [INDEX_BITS-1:0] index;
    for (int i = 0; i < INDEX_BITS; i++) begin
      index[i] = ^(key_row[i*KEY_BITS +: KEY_BITS] & vpn_s);
    end
    return index;
  endfunction

  // Pair holding a page size for a given rotation
  function automatic logic [1:0] pair_of(input logic [1:0] size, input logic [1:0] rot);
    return size + rot;
  endfunction

  // Size that a pair holds for a given rotation
  function automatic logic [1:0] size_of_pair(input logic [1:0] pair, input logic [1:0] rot);
    return pair - rot;
  endfunction

  // Page numbers at the size that each pair holds for this address
  function automatic logic [PAIRS*VPN_BITS-1:0] pair_pages(input logic [VPN_BITS-1:0] vpn);
    logic [PAIRS*VPN_BITS-1:0] pages;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pages[pair*VPN_BITS +: VPN_BITS] = vpn_at_size(vpn, size_of_pair(2'(pair), rotation(vpn)));
    end
    return pages;
  endfunction

  function automatic logic [2*PAIRS-1:0] pair_sizes(input logic [VPN_BITS-1:0] vpn);
    logic [2*PAIRS-1:0] sizes;
    for (int pair = 0; pair < PAIRS; pair++) begin
      sizes[pair*2 +: 2] = size_of_pair(2'(pair), rotation(vpn));
    end
    return sizes;
  endfunction

  function automatic logic [1:0] entry_parity(input logic [ENTRY_BITS-1:0] entry);
    return {^entry[127:64], ^entry[63:2]};
  endfunction

  function automatic logic parity_error(input logic [ENTRY_BITS-1:0] entry);
    return (^entry[127:64] != entry[1]) || (^entry[63:2] != entry[0]);
  endfunction

endpackage
