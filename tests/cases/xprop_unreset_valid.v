// Response valid register that the core reset never clears.
module stlb (
  input  wire clk,
  input  wire rst_n,
  input  wire l1_req_valid,
  output wire l1_req_ready,
  output wire l1_rsp_valid
);

  reg ready_q;
  reg valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // Missing reset
  always @(posedge clk) begin
    valid_q <= valid_q & !(l1_req_valid & ready_q);
  end

  assign l1_req_ready = ready_q;
  assign l1_rsp_valid = valid_q;

endmodule
