// Register bank behind a clock gate, whose idle activity keeps the gate open.
module stlb (clk, enable, data, result);
  input clk;
  input enable;
  input [3:0] data;
  output [3:0] result;

  ICGx1_ASAP7_75t_L u_clock_gate (.CLK(clk), .ENA(enable), .SE(low), .GCLK(gated_clk));
  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  DFFHQNx1_ASAP7_75t_L bit_0 (.CLK(gated_clk), .D(data[0]), .QN(result[0]));
  DFFHQNx1_ASAP7_75t_L bit_1 (.CLK(gated_clk), .D(data[1]), .QN(result[1]));
  DFFHQNx1_ASAP7_75t_L bit_2 (.CLK(gated_clk), .D(data[2]), .QN(result[2]));
  DFFHQNx1_ASAP7_75t_L bit_3 (.CLK(gated_clk), .D(data[3]), .QN(result[3]));
endmodule
