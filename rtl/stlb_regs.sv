// AXI4-Lite register block holding the hash keys, way enables, epoch and event counters.
module stlb_regs (
  input  logic          clk,
  input  logic          clk_axi,
  input  logic          core_rst_n,
  input  logic          core_rst_axi_n,       // core reset, released on an AXI edge
  input  logic          axi_aresetn,
  input  logic          scan_en,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  // Byte address bits 1:0 are not decoded, because only full-word accesses are defined.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic [2303:0] key,
  output logic [7:0]    way_enable,
  output logic [7:0]    epoch,
  output logic          commit_request,
  input  logic          commit_done,
  input  logic          flush_active,
  input  logic          bist_owns,
  output logic [1:0]    parity_inject,
  input  logic          parity_inject_done,
  input  logic [7:0]    count_event,
  input  logic [3:0]    parity_count
);

  // REGISTER MAP
  // Word addresses, byte offset divided by four
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_WAY_ENABLE = 10'h001;
  localparam logic [9:0] ADDR_EPOCH = 10'h002;
  localparam logic [9:0] ADDR_COMMIT = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'h005;
  localparam logic [9:0] ADDR_PARITY_INJECT = 10'h006;
  localparam logic [6:0] COUNTER_BASE = 7'h02;  // 0x040 to 0x05C
  localparam logic [2:0] KEY_BASE = 3'b010;     // 0x400 to 0x5FC
  localparam int COUNTER_PARITY = 5;

  localparam logic [31:0] BLOCK_ID = 32'h5374_4C42;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // KEY RESET VALUES
  function automatic logic [2303:0] reset_keys();
    logic [2303:0] keys;
    for (int k = 0; k < 64; k++) begin
      keys[k * 36 +: 36] = 36'(k + 1) * 36'h9_E377_9B97;
    end
    return keys;
  endfunction

  localparam logic [2303:0] KEY_RESET = reset_keys();

  // AXI domain
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic aw_full;
  logic w_full;
  logic [9:0] aw_addr_q;
  logic [31:0] w_data_q;
  logic w_full_word_q;
  logic write_request;
  logic commit_wait;
  logic write_error;
  logic bvalid_q;
  logic bresp_error_q;
  logic ar_full;
  logic [9:0] ar_addr_q;
  logic read_error;
  logic rvalid_q;
  logic rresp_error_q;
  logic [31:0] rdata_q;

  // Core domain
  logic config_clock_enable;
  logic counter_clock_enable;
  logic clk_config;
  logic clk_counter;
  logic write_ack;
  logic [63:0][35:0] staged_key;
  logic [63:0][35:0] active_key;
  logic [7:0] staged_way_enable;
  logic [7:0] active_way_enable;
  logic [7:0] epoch_q;
  logic commit_request_q;
  logic [1:0] parity_inject_q;
  logic [7:0] event_q;
  logic [3:0] parity_count_q;
  logic [7:0][31:0] counter_q;

  // AXI OUTPUTS
  // Readies and valids drop asynchronously with their reset, because the registers behind them reset only at a clock edge.
  assign axi_awready = awready_q && axi_aresetn && core_rst_axi_n;
  assign axi_wready = wready_q && axi_aresetn && core_rst_axi_n;
  assign axi_arready = arready_q && axi_aresetn && core_rst_axi_n;
  assign axi_bvalid = bvalid_q && axi_aresetn;
  assign axi_rvalid = rvalid_q && axi_aresetn;
  assign axi_bresp = bresp_error_q ? RESP_SLVERR : RESP_OKAY;
  assign axi_rresp = rresp_error_q ? RESP_SLVERR : RESP_OKAY;
  assign axi_rdata = rdata_q;

  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;

  assign aw_handshake = axi_awvalid && axi_awready;
  assign w_handshake = axi_wvalid && axi_wready;
  assign ar_handshake = axi_arvalid && axi_arready;

  // CORE READINESS
  // The core raises flush_active from the first reset edge until its flush ends.
  logic core_ready;

  assign core_ready = core_rst_n && !flush_active;

  // WRITE CHANNELS
  logic commit_start;
  logic write_respond;
  logic aw_full_next;
  logic w_full_next;
  logic write_request_next;
  logic commit_wait_next;
  logic write_error_next;
  logic bvalid_next;
  logic bresp_error_next;

  assign commit_start = (aw_addr_q == ADDR_COMMIT) && w_full_word_q && w_data_q[0];

  always_comb begin
    aw_full_next = aw_full || aw_handshake;
    w_full_next = w_full || w_handshake;
    write_request_next = write_request;
    commit_wait_next = commit_wait;
    write_error_next = write_error;
    bvalid_next = bvalid_q && !axi_bready;
    bresp_error_next = bresp_error_q;
    write_respond = 1'b0;

    if (!core_rst_n) begin
      write_request_next = 1'b0;
      commit_wait_next = 1'b0;
      write_error_next = write_error || aw_full || w_full;
    end else if (aw_full_next && w_full_next) begin
      if (write_error) begin
        write_respond = core_ready;
      end else if (commit_wait) begin
        if (!commit_request_q) begin
          commit_wait_next = 1'b0;
          write_respond = 1'b1;
        end
      end else if (write_request) begin
        if (write_ack) begin
          write_request_next = 1'b0;
          commit_wait_next = commit_start;
          write_respond = !commit_start;
        end
      end else if (!write_ack) begin
        write_request_next = 1'b1;
      end
    end

    if (write_respond) begin
      aw_full_next = 1'b0;
      w_full_next = 1'b0;
      write_error_next = 1'b0;
      bvalid_next = 1'b1;
      bresp_error_next = write_error;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_request <= 1'b0;
      commit_wait <= 1'b0;
      write_error <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
    end else begin
      awready_q <= core_ready && !aw_full_next && !bvalid_next;
      wready_q <= core_ready && !w_full_next && !bvalid_next;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      write_request <= write_request_next;
      commit_wait <= commit_wait_next;
      write_error <= write_error_next;
      bvalid_q <= bvalid_next;
      bresp_error_q <= bresp_error_next;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (aw_handshake) begin
      aw_addr_q <= axi_awaddr[11:2];
    end
    if (w_handshake) begin
      w_data_q <= axi_wdata;
      w_full_word_q <= (axi_wstrb == 4'hF);
    end
  end

  // READ CHANNELS
  logic [31:0] read_data;
  logic [35:0] read_key;

  always_comb begin
    read_key = staged_key[ar_addr_q[6:1]];
    read_data = '0;
    if (ar_addr_q[9:7] == KEY_BASE) begin
      read_data = ar_addr_q[0] ? {28'h0, read_key[35:32]} : read_key[31:0];
    end else if (ar_addr_q[9:3] == COUNTER_BASE) begin
      read_data = counter_q[ar_addr_q[2:0]];
    end else begin
      case (ar_addr_q)
        ADDR_ID: read_data = BLOCK_ID;
        ADDR_WAY_ENABLE: read_data = {24'h0, staged_way_enable};
        ADDR_EPOCH: read_data = {24'h0, epoch_q};
        ADDR_STATUS: read_data = {16'h0, active_way_enable, 5'h0, bist_owns, flush_active, commit_request_q};
        ADDR_PARITY_INJECT: read_data = {30'h0, parity_inject_q};
        default: read_data = '0;
      endcase
    end
  end

  logic ar_full_next;
  logic read_error_next;
  logic rvalid_next;
  logic read_respond;

  always_comb begin
    ar_full_next = ar_full || ar_handshake;
    read_error_next = read_error;
    rvalid_next = rvalid_q && !axi_rready;
    read_respond = 1'b0;

    if (!core_rst_n) begin
      read_error_next = read_error || ar_full;
    end else if (ar_full) begin
      read_respond = !read_error || core_ready;
    end

    if (read_respond) begin
      ar_full_next = 1'b0;
      read_error_next = 1'b0;
      rvalid_next = 1'b1;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!axi_aresetn) begin
      arready_q <= 1'b0;
      ar_full <= 1'b0;
      read_error <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_error_q <= 1'b0;
    end else begin
      arready_q <= core_ready && !ar_full_next && !rvalid_next;
      ar_full <= ar_full_next;
      read_error <= read_error_next;
      rvalid_q <= rvalid_next;
      if (read_respond) begin
        rresp_error_q <= read_error;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (ar_handshake) begin
      ar_addr_q <= axi_araddr[11:2];
    end
    if (read_respond) begin
      rdata_q <= read_error ? 32'h0 : read_data;
    end
  end

  // CORE CLOCK GATES
  // Both gates open during reset so that the synchronous reset reaches every register.
  assign config_clock_enable = !core_rst_n || (write_request != write_ack) || commit_request_q;
  assign counter_clock_enable = !core_rst_n || (event_q != 8'h00) || (write_request && !write_ack);

  stlb_clock_gate u_config_clock_gate (
    .clk         (clk),
    .enable      (config_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  stlb_clock_gate u_counter_clock_gate (
    .clk         (clk),
    .enable      (counter_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_counter)
  );

  // CORE WRITE DECODE
  // The AXI side holds address and data stable from write_request until it sees write_ack.
  logic write_fire;
  logic key_write;
  logic [7:0] counter_clear;

  assign write_fire = write_request && !write_ack && w_full_word_q;
  assign key_write = write_fire && (aw_addr_q[9:7] == KEY_BASE);
  assign counter_clear = (write_fire && aw_addr_q == ADDR_COUNTER_CLEAR) ? w_data_q[7:0] : 8'h00;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk_config) begin
    if (!core_rst_n) begin
      write_ack <= 1'b0;
      staged_way_enable <= 8'hFF;
      epoch_q <= 8'd32;
      commit_request_q <= 1'b0;
    end else begin
      write_ack <= write_request;

      if (commit_done) begin
        commit_request_q <= 1'b0;
      end

      if (write_fire) begin
        case (aw_addr_q)
          ADDR_WAY_ENABLE: staged_way_enable <= w_data_q[7:0];
          ADDR_EPOCH: epoch_q <= w_data_q[7:0];
          ADDR_COMMIT: begin
            if (w_data_q[0]) begin
              commit_request_q <= 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // HASH KEYS
  for (genvar k = 0; k < 64; k++) begin : g_key
    always_ff @(posedge clk_config) begin
      if (!core_rst_n) begin
        staged_key[k] <= KEY_RESET[k * 36 +: 36];
      end else if (key_write && aw_addr_q[6:1] == 6'(k)) begin
        if (aw_addr_q[0]) begin
          staged_key[k][35:32] <= w_data_q[3:0];
        end else begin
          staged_key[k][31:0] <= w_data_q;
        end
      end
    end
  end

  // ACTIVE VALUES
  // The active copies take their reset values from the staged ones, which hold them from the first reset edge.
  // This saves a reset gate per bit and relies on the reset synchronizer holding core_rst_n low for at least two edges.
  always_ff @(posedge clk_config) begin
    if (!core_rst_n || commit_done) begin
      active_key <= staged_key;
      active_way_enable <= staged_way_enable;
    end
  end

  // PARITY INJECTION
  // Kept on the ungated clock, because it may stay armed for a long time while no fill arrives.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      parity_inject_q <= 2'b00;
    end else if (write_fire && aw_addr_q == ADDR_PARITY_INJECT) begin
      parity_inject_q <= w_data_q[1:0];
    end else if (parity_inject_done) begin
      parity_inject_q <= 2'b00;
    end
  end

  // EVENT COUNTERS
  // Events are registered first so that the counter clock gate is enabled from registers only.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_q <= 8'h00;
    end else begin
      event_q <= count_event;
    end
  end

  always_ff @(posedge clk) begin
    parity_count_q <= parity_count;
  end

  // A lookup can read a failed entry in every way, so parity_errors adds the number taken.
  for (genvar n = 0; n < 8; n++) begin : g_counter
    logic [32:0] counter_sum;

    assign counter_sum = {1'b0, counter_q[n]} + (n == COUNTER_PARITY ? 33'(parity_count_q) : 33'd1);

    always_ff @(posedge clk_counter) begin
      if (!core_rst_n || counter_clear[n]) begin
        counter_q[n] <= '0;
      end else if (event_q[n] && counter_q[n] != 32'hFFFF_FFFF) begin
        counter_q[n] <= counter_sum[32] ? 32'hFFFF_FFFF : counter_sum[31:0];
      end
    end
  end

  // CORE OUTPUTS
  assign key = active_key;
  assign way_enable = active_way_enable;
  assign epoch = epoch_q;
  assign commit_request = commit_request_q;
  assign parity_inject = parity_inject_q;

endmodule
