// Sixteen chains of two flops, where chain 4 enters a gated branch without a lockup latch and chain 9 through one.
module stlb (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  ICGx1_ASAP7_75t_L u_array_clock_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(clk_array));
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk_array), .Y(clk_array_leaf));

  SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(q_0_0));
  SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_0_0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(q_1_0));
  SDFHx1_ASAP7_75t_L flop_1_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_1_0), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L flop_2_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(q_2_0));
  SDFHx1_ASAP7_75t_L flop_2_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_2_0), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_L flop_3_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(q_3_0));
  SDFHx1_ASAP7_75t_L flop_3_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_3_0), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L flop_4_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(q_4_0));
  SDFHx1_ASAP7_75t_L flop_4_1 (.CLK(clk_array_leaf), .D(low), .SE(scan_en), .SI(q_4_0), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L flop_5_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(q_5_0));
  SDFHx1_ASAP7_75t_L flop_5_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_5_0), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L flop_6_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(q_6_0));
  SDFHx1_ASAP7_75t_L flop_6_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_6_0), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L flop_7_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(q_7_0));
  SDFHx1_ASAP7_75t_L flop_7_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_7_0), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L flop_8_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(q_8_0));
  SDFHx1_ASAP7_75t_L flop_8_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_8_0), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L flop_9_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(q_9_0));
  DLLx1_ASAP7_75t_L lockup_latch_9 (.CLK(clk), .D(q_9_0), .Q(lockup_9));
  SDFHx1_ASAP7_75t_L flop_9_1 (.CLK(clk_array_leaf), .D(low), .SE(scan_en), .SI(lockup_9), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L flop_10_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(q_10_0));
  SDFHx1_ASAP7_75t_L flop_10_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_10_0), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L flop_11_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(q_11_0));
  SDFHx1_ASAP7_75t_L flop_11_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_11_0), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L flop_12_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(q_12_0));
  SDFHx1_ASAP7_75t_L flop_12_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_12_0), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L flop_13_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(q_13_0));
  SDFHx1_ASAP7_75t_L flop_13_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_13_0), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L flop_14_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(q_14_0));
  SDFHx1_ASAP7_75t_L flop_14_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_14_0), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L flop_15_0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(q_15_0));
  SDFHx1_ASAP7_75t_L flop_15_1 (.CLK(clk), .D(low), .SE(scan_en), .SI(q_15_0), .QN(scan_out[15]));
endmodule
