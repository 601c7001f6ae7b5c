// Reset synchronizer with asynchronous assertion and synchronous release.
module stlb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The tester drives the core reset straight from rst_n in scan mode, so the synchronizer flops stay off the chains.
  assign rst_n_sync = scan_mode ? rst_n : stage[1];

endmodule
