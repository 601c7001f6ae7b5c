// Three of the five cells are SLVT, above the specification's 35%.
module stlb (clk, data, result);
  input clk;
  input data;
  output result;

  BUFx2_ASAP7_75t_SL input_buffer (.A(data), .Y(data_buffered));
  INVx2_ASAP7_75t_SL stage_0 (.A(data_buffered), .Y(stage_0_out));
  NAND2xp5_ASAP7_75t_SL stage_1 (.A(stage_0_out), .B(data_buffered), .Y(stage_1_out));
  INVx1_ASAP7_75t_R stage_2 (.A(stage_1_out), .Y(stage_2_out));
  DFFHQNx1_ASAP7_75t_L result_reg (.CLK(clk), .D(stage_2_out), .QN(result));
endmodule
