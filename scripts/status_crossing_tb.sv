`timescale 1ns/1ps
module status_crossing_tb;

`ifndef PASS_DELAY_NS
  `define PASS_DELAY_NS 50.0
`endif
`ifndef RUNS
  `define RUNS 16
`endif

  localparam real CLK_HALF_NS = 0.625;
  localparam real TCK_HALF_NS = 20.0;
  localparam int POLL_TCK = 15;                     // Update-DR back to Update-DR
  localparam int RUNS = `RUNS;
  localparam int POLL_LIMIT = 40;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [10:0] DONE_PASS = 11'h003;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tap_tck = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic run;
  logic request;
  logic grant;
  logic [3:0] grant_delay = '0;
  logic [10:0] status;
  logic [10:0] tap_status;
  logic status_toggle;
  logic status_ack;
  logic active;
  logic sram_ce;
  logic sram_we;
  logic [7:0] sram_addr;
  logic [1:0] background;
  logic data_invert;
  logic compare;
  logic expect_invert;
  logic clear;
  real tck_stretch_ns = 0.0;

  // CLOCKS
  // The core clock starts off the TCK grid so that no two edges of the clocks meet.
  initial begin
    #0.4;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    forever begin
      #(TCK_HALF_NS);
      tap_tck = 1'b1;
      #(TCK_HALF_NS);
      tap_tck = 1'b0;
      if (tck_stretch_ns > 0.0) begin
        #(tck_stretch_ns);
        tck_stretch_ns = 0.0;
      end
    end
  end

  // BIST CONTROLLER
  stlb_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .run_async        (run),
    .request          (request),
    .grant            (grant),
    .active           (active),
    .sram_ce          (sram_ce),
    .sram_we          (sram_we),
    .sram_addr        (sram_addr),
    .background       (background),
    .data_invert      (data_invert),
    .compare          (compare),
    .expect_invert    (expect_invert),
    .clear            (clear),
    .fail             (8'h00),
`ifdef STATUS_HANDOVER
    .status_toggle    (status_toggle),
    .status_ack_async (status_ack),
`endif
    .status           (status)
  );

  always @(posedge clk) begin
    grant_delay <= {grant_delay[2:0], request};
  end

  assign grant = request && grant_delay[3];

  // STATUS WIRING
  // Only the pass bit is late, by a fixed wire delay between 0.5 and 1.5 TCK periods.
  assign tap_status[10:2] = status[10:2];
  assign #(`PASS_DELAY_NS) tap_status[1] = status[1];
  assign tap_status[0] = status[0];

  // TAP
  stlb_tap u_tap (
    .tap_tck             (tap_tck),
    .tap_trst_n          (tap_trst_n),
    .tap_tms             (tap_tms),
    .tap_tdi             (tap_tdi),
    .tap_tdo             (tap_tdo),
    .mbist_run           (run),
`ifdef STATUS_HANDOVER
    .mbist_status_toggle (status_toggle),
    .mbist_status_ack    (status_ack),
`endif
    .mbist_status        (tap_status)
  );

  // STATUS THE CONTROLLER HOLDS
  always @(status) begin
    if (!$isunknown(status)) begin
      $display("HELD %0.3f %h", $realtime, status);
    end
  end

  // TAP SEQUENCES
  // Sequences start in Run-Test/Idle. TDI and TMS change on the falling edge and TDO is read
  // on the rising one.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int b = 0; b < 4; b++) begin
      tap_step(b == 3, code[b], tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_run_bit(input logic value);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, value, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Starts in Run-Test/Idle or Update-DR and ends in Update-DR, so polls run back to back.
  task automatic poll_status(output logic [10:0] value, output real captured_ns);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    captured_ns = $realtime;
    for (int b = 0; b < 11; b++) begin
      tap_step(b == 10, 1'b0, tdo);
      value[b] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
  endtask

  // RUNS
  // The first poll of each run is delayed by a further 1/RUNS of the poll period, partly in whole
  // TCK periods and partly by stretching one low phase, so the captures of all runs together step
  // through the poll period against the end of the march.
  initial begin
    logic tdo;
    logic [10:0] value;
    real offset_ns;
    real captured_ns;
    int whole_periods;
    int polls;
    int done_polls;

    $display("SETUP pass_delay_ns %0.3f runs %0d poll_tck %0d", `PASS_DELAY_NS, RUNS, POLL_TCK);
    repeat (3) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    tap_step(1'b0, 1'b0, tdo);

    for (int r = 0; r < RUNS; r++) begin
      tap_instruction(IR_MBIST_CTRL);
      tap_run_bit(1'b0);
      tap_run_bit(1'b1);
      offset_ns = r * POLL_TCK * 2.0 * TCK_HALF_NS / RUNS;
      $display("RUN %0d start %0.3f offset_ns %0.3f", r, $realtime, offset_ns);
      tap_instruction(IR_MBIST_STATUS);
      whole_periods = int'($floor(offset_ns / (2.0 * TCK_HALF_NS)));
      repeat (whole_periods) tap_step(1'b0, 1'b0, tdo);
      tck_stretch_ns = offset_ns - whole_periods * 2.0 * TCK_HALF_NS;

      polls = 0;
      done_polls = 0;
      while (done_polls < 2 && polls < POLL_LIMIT) begin
        poll_status(value, captured_ns);
        $display("CAPTURE %0d %0.3f %h", r, captured_ns, value);
        polls++;
        done_polls = (value == DONE_PASS) ? done_polls + 1 : 0;
      end
      tap_step(1'b0, 1'b0, tdo);
    end

    $display("FINISHED %0d runs", RUNS);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("TIMEOUT at %0.3f ns", $realtime);
    $finish;
  end

endmodule
