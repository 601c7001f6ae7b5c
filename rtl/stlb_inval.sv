// Invalidation engine: walker invalidations, flushes, key commits and the BIST hand-over.
module stlb_inval
  import stlb_pkg::*;
(
  input  logic                clk,
  input  logic                clk_array,
  input  logic                rst_n,

  input  logic                ptw_inv_valid,
  output logic                ptw_inv_ready,
  input  logic [2:0]          ptw_inv_kind,
  input  logic [VPN_BITS-1:0] ptw_inv_vpn,
  input  logic [15:0]         ptw_inv_asid,
  input  logic [7:0]          ptw_inv_vmid,
  output logic                ptw_ack_valid,
  input  logic                ptw_ack_ready,

  input  logic                fill_busy,
  output logic                inval_busy,
  output logic                stale_mark,
  output logic [2:0]          stale_kind,
  output logic [VPN_BITS-1:0] stale_vpn,
  output logic [15:0]         stale_asid,
  output logic [7:0]          stale_vmid,

  output logic                takeover_request,
  output logic [WAYS-1:0]     takeover_read,
  output logic [WAYS-1:0]     takeover_write,
  output logic                takeover_kill_write,
  output logic [7:0]          takeover_index,
  output match_mode_t         takeover_mode,
  output logic [15:0]         takeover_asid,
  output logic [7:0]          takeover_vmid,
  output logic                takeover_keep_global,

  output logic                probe_request,
  output logic                probe_write,
  output logic [VPN_BITS-1:0] probe_vpn,
  output logic [15:0]         probe_asid,
  output logic [7:0]          probe_vmid,
  output match_mode_t         probe_mode,

  input  owner_t              grant,
  input  owner_t              slot_owner,

  input  logic                commit_request,
  output logic                commit_done,
  input  logic                bist_request,
  output logic                bist_grant,
  input  logic                lookup_busy,
  input  logic                refresh_busy,
  input  logic                relocate_busy,

  output logic                ports_open,
  output logic                miss_open,
  output logic                flush_active,
  output logic                drop_all,
  output logic                busy
);

  typedef enum logic [2:0] {
    INV_IDLE,
    INV_MARK,
    INV_ORDER,
    INV_PROBE,
    INV_SCAN,
    INV_FINISH,
    INV_ACK
  } inv_state_t;

  typedef enum logic [2:0] {
    CTRL_FLUSH,
    CTRL_RUN,
    CTRL_COMMIT_DRAIN,
    CTRL_COMMIT_SCAN,
    CTRL_COMMIT_END,
    CTRL_BIST_DRAIN,
    CTRL_BIST
  } ctrl_state_t;

  // Port registers
  logic inv_ready_q;
  logic ack_valid_q;
  logic inv_accept;
  logic [2:0] kind_q;
  logic [VPN_BITS-1:0] vpn_q;
  logic [15:0] asid_q;
  logic [7:0] vmid_q;

  inv_state_t inv_state;
  ctrl_state_t ctrl_state;
  logic wait_fill_q;
  logic [1:0] probe_grants_q;
  logic probe_loads_q;

  // Takeover sequencer
  logic sweep_active_q;
  logic sweep_scan_q;
  logic [9:0] sweep_grants_q;
  logic [9:0] sweep_steps_q;
  logic [9:0] sweep_length;
  logic sweep_start;
  logic sweep_start_scan;
  logic sweep_end;
  logic drained;

  // WALKER INVALIDATION PORT
  assign ptw_inv_ready = inv_ready_q && rst_n;
  assign ptw_ack_valid = ack_valid_q && rst_n;
  assign inv_accept = ptw_inv_valid && inv_ready_q;

  always_ff @(posedge clk) begin
    if (inv_accept) begin
      kind_q <= ptw_inv_kind;
      vpn_q <= ptw_inv_vpn;
      asid_q <= ptw_inv_asid;
      vmid_q <= ptw_inv_vmid;
    end
  end

  // The ready stays low from acceptance until the ack has been taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_ready_q <= 1'b0;
      ack_valid_q <= 1'b0;
    end else begin
      inv_ready_q <= ports_open && inv_state == INV_IDLE && !inv_accept && !ack_valid_q;
      if (inv_state == INV_FINISH) begin
        ack_valid_q <= 1'b1;
      end else if (ptw_ack_ready) begin
        ack_valid_q <= 1'b0;
      end
    end
  end

  // INVALIDATION SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_state <= INV_IDLE;
      wait_fill_q <= 1'b0;
      probe_grants_q <= '0;
      probe_loads_q <= 1'b0;
    end else begin
      case (inv_state)
        INV_IDLE: begin
          if (inv_accept) begin
            inv_state <= INV_MARK;
          end
        end
        INV_MARK: begin
          wait_fill_q <= fill_busy;
          inv_state <= INV_ORDER;
        end
        INV_ORDER: begin
          // A fill accepted earlier finishes first. Fills accepted later wait for this invalidation.
          wait_fill_q <= wait_fill_q && fill_busy;
          probe_grants_q <= '0;
          probe_loads_q <= 1'b0;
          if (!(wait_fill_q && fill_busy)) begin
            if (kind_q <= 3'd1) begin
              inv_state <= INV_PROBE;
            end else begin
              inv_state <= INV_SCAN;
            end
          end
        end
        INV_PROBE: begin
          if (grant == OWNER_PROBE) begin
            probe_grants_q <= probe_grants_q + 2'd1;
          end
          if (slot_owner == OWNER_PROBE) begin
            probe_loads_q <= 1'b1;
            if (probe_loads_q) begin
              inv_state <= INV_FINISH;
            end
          end
        end
        INV_SCAN: begin
          if (sweep_end) begin
            inv_state <= INV_FINISH;
          end
        end
        INV_FINISH: begin
          inv_state <= INV_ACK;
        end
        default: begin
          if (!ack_valid_q) begin
            inv_state <= INV_IDLE;
          end
        end
      endcase
    end
  end

  assign stale_mark = inv_state == INV_MARK;
  assign stale_kind = kind_q;
  assign stale_vpn = vpn_q;
  assign stale_asid = asid_q;
  assign stale_vmid = vmid_q;
  assign inval_busy = inv_state != INV_IDLE && inv_state != INV_ACK;

  // PROBE BY VA
  // The first booked slot reads all eight ways, and the second writes zero where that read set the kill bit.
  assign probe_request = inv_state == INV_PROBE && probe_grants_q < 2'd2;
  assign probe_write = probe_loads_q;
  assign probe_vpn = vpn_q;
  assign probe_asid = asid_q;
  assign probe_vmid = vmid_q;
  assign probe_mode = match_mode_t'(kind_q == 3'd0 ? MATCH_LOOKUP : MATCH_VA);

  // TAKEOVER SWEEP
  // A scan reads two indexes and then writes both, since each kill bit waits one slot for its write.
  assign sweep_start_scan = inv_state == INV_ORDER && !(wait_fill_q && fill_busy) && (kind_q == 3'd2 || kind_q == 3'd3 || kind_q == 3'd5);
  assign sweep_start = (inv_state == INV_ORDER && !(wait_fill_q && fill_busy) && kind_q >= 3'd2)
                    || (ctrl_state == CTRL_FLUSH && !sweep_active_q && !sweep_end)
                    || (ctrl_state == CTRL_COMMIT_DRAIN && drained);
  assign sweep_length = sweep_scan_q ? 10'd512 : 10'd256;
  assign sweep_end = sweep_active_q && sweep_steps_q == sweep_length;

  always_ff @(posedge clk_array) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b0;
      sweep_scan_q <= 1'b0;
      sweep_grants_q <= '0;
      sweep_steps_q <= '0;
    end else if (sweep_start) begin
      sweep_active_q <= 1'b1;
      sweep_scan_q <= sweep_start_scan;
      sweep_grants_q <= '0;
      sweep_steps_q <= '0;
    end else if (sweep_end) begin
      sweep_active_q <= 1'b0;
    end else begin
      if (grant == OWNER_TAKEOVER) begin
        sweep_grants_q <= sweep_grants_q + 10'd1;
      end
      if (slot_owner == OWNER_TAKEOVER) begin
        sweep_steps_q <= sweep_steps_q + 10'd1;
      end
    end
  end

  assign takeover_request = sweep_active_q && sweep_grants_q != sweep_length;
  assign takeover_read = sweep_scan_q && !sweep_steps_q[1] ? '1 : '0;
  assign takeover_write = sweep_scan_q ? '0 : '1;
  assign takeover_kill_write = sweep_scan_q && sweep_steps_q[1];
  assign takeover_index = sweep_scan_q ? {sweep_steps_q[8:2], sweep_steps_q[0]} : sweep_steps_q[7:0];
  assign takeover_mode = match_mode_t'(kind_q == 3'd2 ? MATCH_ASID : MATCH_VMID);
  assign takeover_asid = asid_q;
  assign takeover_vmid = vmid_q;
  assign takeover_keep_global = kind_q == 3'd5;

  // FLUSH, COMMIT AND BIST
  assign drained = !lookup_busy && !refresh_busy && !relocate_busy && !fill_busy && (inv_state == INV_IDLE || inv_state == INV_ACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_state <= CTRL_FLUSH;
    end else begin
      case (ctrl_state)
        CTRL_FLUSH: begin
          if (sweep_end) begin
            ctrl_state <= CTRL_RUN;
          end
        end
        CTRL_RUN: begin
          if (bist_request) begin
            ctrl_state <= CTRL_BIST_DRAIN;
          end else if (commit_request) begin
            ctrl_state <= CTRL_COMMIT_DRAIN;
          end
        end
        CTRL_COMMIT_DRAIN: begin
          if (drained) begin
            ctrl_state <= CTRL_COMMIT_SCAN;
          end
        end
        CTRL_COMMIT_SCAN: begin
          if (sweep_end) begin
            ctrl_state <= CTRL_COMMIT_END;
          end
        end
        CTRL_COMMIT_END: begin
          if (!commit_request) begin
            ctrl_state <= CTRL_RUN;
          end
        end
        CTRL_BIST_DRAIN: begin
          if (!bist_request) begin
            ctrl_state <= CTRL_FLUSH;
          end else if (drained) begin
            ctrl_state <= CTRL_BIST;
          end
        end
        default: begin
          if (!bist_request) begin
            ctrl_state <= CTRL_FLUSH;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_done <= 1'b0;
    end else begin
      commit_done <= ctrl_state == CTRL_COMMIT_SCAN && sweep_end;
    end
  end

  assign ports_open = ctrl_state == CTRL_RUN && !bist_request && !commit_request;
  assign miss_open = ctrl_state == CTRL_RUN || ctrl_state == CTRL_COMMIT_DRAIN || ctrl_state == CTRL_COMMIT_SCAN || ctrl_state == CTRL_COMMIT_END;
  assign flush_active = ctrl_state == CTRL_FLUSH;
  assign bist_grant = ctrl_state == CTRL_BIST;
  assign drop_all = ctrl_state == CTRL_BIST_DRAIN || ctrl_state == CTRL_BIST || ctrl_state == CTRL_COMMIT_DRAIN;
  assign busy = inv_state != INV_IDLE || ctrl_state != CTRL_RUN || sweep_active_q || commit_request || bist_request;

endmodule
