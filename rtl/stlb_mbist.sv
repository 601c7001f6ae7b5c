// March C- memory BIST controller that tests all eight way macros at once.
module stlb_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_async,
  output logic        request,
  input  logic        grant,
  output logic [7:0]  active,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [1:0]  background,
  output logic        data_invert,
  output logic        compare,
  output logic        expect_invert,
  output logic        clear,
  input  logic [7:0]  fail,
  output logic [10:0] status,
  output logic        status_toggle,
  input  logic        status_ack_async,
  input  logic        tap_reset_async
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_GRANT,
    MARCH,
    DRAIN
  } bist_state_t;

  // Cycles after the last access before the sticky fail bits are taken as final
  localparam int DRAIN_CYCLES = 8;

  logic run;
  logic run_seen;
  logic clock_enable;
  logic clk_gated;
  bist_state_t state;
  logic request_q;
  logic [7:0] active_q;                 // one copy for each way
  logic activate;
  logic deactivate;
  logic clear_q;
  logic [1:0] pass_index;
  logic [2:0] element;
  logic [7:0] address;
  logic second_op;
  logic [2:0] drain_count;
  logic ce_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [1:0] background_q;
  logic data_invert_q;
  logic compare_q;
  logic expect_invert_q;
  logic done_q;
  logic pass_q;
  logic [7:0] fail_q;
  logic running_q;
  logic [10:0] status_live;
  logic [10:0] status_copy_q;
  logic status_toggle_q;
  logic status_ack;
  logic tap_running;
  logic tap_reset_seen_q;
  logic publish;

  // RUN SYNCHRONIZER
  // The synchronizer is not cleared by the core reset. A run bit that is still set when the core
  // reset ends must not look like a new request, so run_seen follows it during reset.
  stlb_sync u_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (run_async),
    .q     (run)
  );

  // STATUS HAND-OVER
  // The TAP takes the published copy when the toggle changes and answers with a toggle of its own. The
  // copy changes only after that answer, so every capture in the TAP is a status this controller held.
  stlb_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_ack_async),
    .q     (status_ack)
  );

  // A TAP reset clears the TAP's copy and answer, so the status is published again after it.
  stlb_sync u_tap_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_reset_async),
    .q     (tap_running)
  );

  assign status_live = {running_q, fail_q, pass_q, done_q};
  assign publish = status_ack == status_toggle_q && (status_copy_q != status_live || tap_reset_seen_q);

  // CLOCK GATE
  assign clock_enable = !rst_n || (run != run_seen) || (state != IDLE) || publish || (!tap_running && !tap_reset_seen_q);

  stlb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  // MARCH ELEMENT DECODE
  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  logic single_op;
  logic write_op;
  logic address_done;
  logic last_access;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign write_op = (element == 3'd0) || second_op;
  assign address_done = single_op || second_op;
  assign last_access = (pass_index == 2'd3) && (element == 3'd5) && (address == 8'hFF);

  // CONTROL
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      run_seen <= run;
      state <= IDLE;
      request_q <= 1'b0;
      clear_q <= 1'b0;
      drain_count <= '0;
    end else begin
      run_seen <= run;
      clear_q <= 1'b0;
      case (state)
        IDLE: begin
          if (run && !run_seen) begin
            state <= WAIT_GRANT;
            request_q <= 1'b1;
            clear_q <= 1'b1;
          end
        end
        WAIT_GRANT: begin
          if (!run) begin
            state <= IDLE;
            request_q <= 1'b0;
          end else if (grant) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!run) begin
            state <= IDLE;
            request_q <= 1'b0;
          end else if (last_access && address_done) begin
            state <= DRAIN;
            drain_count <= '0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (!run || drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            request_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // MODE FLOPS
  // Each way's write data and macro pins are selected by a copy of its own, placed by its
  // macro, because one flop driving all eight ways missed setup after routing.
  assign activate = state == WAIT_GRANT && run && grant;
  assign deactivate = (state == MARCH && !run)
                      || (state == DRAIN && (!run || drain_count == 3'(DRAIN_CYCLES - 1)));

  for (genvar way = 0; way < 8; way++) begin : g_active
    always_ff @(posedge clk_gated) begin
      if (!rst_n || deactivate) begin
        active_q[way] <= 1'b0;
      end else if (activate) begin
        active_q[way] <= 1'b1;
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk_gated) begin
    if (!rst_n || state != MARCH) begin
      pass_index <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (address_done) begin
      second_op <= 1'b0;
      address <= address + 8'd1;
      if (address == 8'hFF) begin
        if (element == 3'd5) begin
          element <= '0;
          pass_index <= pass_index + 2'd1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end else begin
      second_op <= 1'b1;
    end
  end

  // ACCESS REGISTERS
  always_ff @(posedge clk_gated) begin
    if (!rst_n || state != MARCH || !run) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      background_q <= '0;
      data_invert_q <= 1'b0;
      compare_q <= 1'b0;
      expect_invert_q <= 1'b0;
    end else begin
      ce_q <= 1'b1;
      we_q <= write_op;
      addr_q <= (element >= 3'd3) ? ~address : address;
      background_q <= pass_index;
      data_invert_q <= write_op && ((element == 3'd1) || (element == 3'd3));
      compare_q <= !write_op;
      expect_invert_q <= !write_op && ((element == 3'd2) || (element == 3'd4));
    end
  end

  // STATUS
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      pass_q <= 1'b0;
      fail_q <= '0;
      running_q <= 1'b0;
    end else if (state == IDLE) begin
      if (run && !run_seen) begin
        done_q <= 1'b0;
        pass_q <= 1'b0;
        fail_q <= '0;
        running_q <= 1'b1;
      end
    end else begin
      if (state != WAIT_GRANT) begin
        fail_q <= fail;
      end
      if (!run) begin
        running_q <= 1'b0;
      end else if (state == DRAIN && drain_count == 3'(DRAIN_CYCLES - 1)) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
        pass_q <= (fail == 8'h00);
      end
    end
  end

  // A reset leaves a hand-over open, so the TAP takes the cleared status too.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      status_copy_q <= '0;
      status_toggle_q <= !status_ack;
    end else if (publish) begin
      status_copy_q <= status_live;
      status_toggle_q <= !status_toggle_q;
    end
  end

  // The flag stays set through the TAP reset and is cleared by the first hand-over after it.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      tap_reset_seen_q <= 1'b0;
    end else if (!tap_running) begin
      tap_reset_seen_q <= 1'b1;
    end else if (publish) begin
      tap_reset_seen_q <= 1'b0;
    end
  end

  // OUTPUTS
  assign request = request_q;
  assign active = active_q;
  assign clear = clear_q;
  assign sram_ce = ce_q;
  assign sram_we = we_q;
  assign sram_addr = addr_q;
  assign background = background_q;
  assign data_invert = data_invert_q;
  assign compare = compare_q;
  assign expect_invert = expect_invert_q;
  assign status = status_copy_q;
  assign status_toggle = status_toggle_q;

endmodule
