// Way slice: SRAM with BIST mux, tag compare, parity check and BIST compare for one way.
module stlb_way
  import stlb_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  array_op_t             op,
  input  logic [ENTRY_BITS-1:0] write_data,
  input  logic                  bist_active,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic [1:0]            bist_background,
  input  logic                  bist_data_invert,
  input  logic                  bist_compare,
  input  logic                  bist_expect_invert,
  input  logic                  bist_clear,
  output logic                  bist_fail,
  output logic [ENTRY_BITS-1:0] read_data,
  output logic [7:0]            read_index,
  output logic                  hit,
  output logic                  parity_fail,
  output logic                  write_enable
);

  localparam int PAIR = WAY / 2;

  logic [7:0] index;
  logic kill_q;
  logic func_ce;
  logic func_we;
  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [ENTRY_BITS-1:0] sram_write_data;
  logic [ENTRY_BITS-1:0] sram_read_data;
  logic [ENTRY_BITS-1:0] bist_pattern;

  // Tag of the access in the SRAM
  logic read_q;
  logic capture_kill_q;
  logic [7:0] index_q;
  logic [VPN_BITS-1:0] vpn_q;
  logic [15:0] asid_q;
  logic [7:0] vmid_q;
  logic [1:0] size_q;
  match_mode_t mode_q;
  logic bist_compare_q;
  logic [1:0] bist_background_q;
  logic bist_expect_invert_q;
  logic parity_fail_q;

  // Compare of the word just read
  logic entry_valid;
  logic entry_parity_fail;
  logic size_match;
  logic vpn_match;
  logic vmid_match;
  logic asid_match;
  logic entry_global;
  logic mode_match;
  logic match;

  function automatic logic [ENTRY_BITS-1:0] background_word(input logic [1:0] background);
    case (background)
      2'd0: return '0;
      2'd1: return {32{4'h5}};
      2'd2: return {32{4'h3}};
      default: return {16{8'h0F}};
    endcase
  endfunction

  // SRAM PINS
  assign index = op.index[WAY*8 +: 8];
  assign func_we = op.write[WAY] | (op.kill_write & kill_q);
  assign func_ce = op.read[WAY] | func_we;
  assign write_enable = func_we && !bist_active;
  assign bist_pattern = background_word(bist_background) ^ {ENTRY_BITS{bist_data_invert}};

  // BIST takes every pin while active. The mbist mode constraints set case analysis on bist_active.
  assign sram_ce = bist_active ? bist_ce : func_ce;
  assign sram_we = bist_active ? bist_we : func_we;
  assign sram_addr = bist_active ? bist_addr : index;
  assign sram_write_data = bist_active ? bist_pattern : write_data;

  stlb_sram u_sram (
    .clk        (clk),
    .ce         (sram_ce),
    .we         (sram_we),
    .addr       (sram_addr),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // ACCESS TAG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      capture_kill_q <= 1'b0;
      bist_compare_q <= 1'b0;
    end else begin
      read_q <= !bist_active && op.read[WAY] && !func_we;
      capture_kill_q <= !bist_active && op.read[WAY] && op.capture_kill;
      bist_compare_q <= bist_active && bist_ce && !bist_we && bist_compare;
    end
  end

  always_ff @(posedge clk) begin
    if (op.read[WAY]) begin
      index_q <= index;
      vpn_q <= op.vpn;
      asid_q <= op.asid;
      vmid_q <= op.vmid;
      size_q <= op.size[PAIR*2 +: 2];
      mode_q <= op.mode;
    end
    if (bist_active) begin
      bist_background_q <= bist_background;
      bist_expect_invert_q <= bist_expect_invert;
    end
  end

  // COMPARE
  assign entry_valid = sram_read_data[VALID_BIT];
  assign entry_parity_fail = parity_error(sram_read_data);
  assign entry_global = sram_read_data[GLOBAL_BIT];
  assign size_match = sram_read_data[SIZE_LSB +: 2] == size_q;
  assign vpn_match = ((sram_read_data[VPN_LSB +: VPN_BITS] ^ vpn_q) & vpn_mask(size_q)) == '0;
  assign vmid_match = sram_read_data[VMID_LSB +: 8] == vmid_q;
  assign asid_match = sram_read_data[ASID_LSB +: 16] == asid_q;

  always_comb begin
    case (mode_q)
      MATCH_LOOKUP: mode_match = size_match && vpn_match && vmid_match && (asid_match || entry_global);
      MATCH_VA: mode_match = size_match && vpn_match && vmid_match;
      MATCH_ASID: mode_match = vmid_match && asid_match && !entry_global;
      default: mode_match = vmid_match && !(size_q[0] && entry_global);
    endcase
  end

  assign match = entry_valid && !entry_parity_fail && mode_match;

  // RESULT REGISTERS
  // The macro drives X after a cycle without ce, so rd_out is taken only in the cycle after a read.
  always_ff @(posedge clk) begin
    if (read_q) begin
      read_data <= sram_read_data;
      read_index <= index_q;
      hit <= match;
    end
  end

  // A parity failure is dropped once its position is written after the read, since the entry is gone.
  always_ff @(posedge clk) begin
    if (read_q) begin
      parity_fail_q <= entry_valid && entry_parity_fail && !(func_we && index == index_q);
    end
  end

  assign parity_fail = parity_fail_q && !(func_we && index == read_index);

  // Invalidation kill bit, kept until the next probe or scan read of this way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_q <= 1'b0;
    end else if (capture_kill_q) begin
      kill_q <= match || (entry_valid && entry_parity_fail);
    end
  end

  // BIST STICKY FAIL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare_q && sram_read_data != (background_word(bist_background_q) ^ {ENTRY_BITS{bist_expect_invert_q}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
