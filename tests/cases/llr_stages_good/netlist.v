// Two LLR bits, three flops each: bit 0 on stitched scan flops, bit 1 on plain flops
module llr_pipe (clk, scan_en, scan_in, scan_out, llr_in, llr_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input [1:0] llr_in;
  output [1:0] llr_out;
  wire clk_leaf;
  wire [3:0] bit0;
  wire \bit1_q[0] ;
  wire \bit1_q[1] ;
  wire \bit1_q[2] ;
  wire out1;
  wire scan_tail;

  BUFx4_ASAP7_75t_R clk_buffer (.A(clk), .Y(clk_leaf));

  SDFHx1_ASAP7_75t_R \u_llr.stage1_q[0]$_DFF_P_  (.CLK(clk_leaf), .D(llr_in[0]), .SE(scan_en), .SI(scan_in), .QN(bit0[0]));
  INVx1_ASAP7_75t_R \u_llr.inv[0]  (.A(bit0[0]), .Y(bit0[1]));
  SDFHx1_ASAP7_75t_R \u_llr.stage2_q[0]$_DFF_P_  (.CLK(clk_leaf), .D(bit0[1]), .SE(scan_en), .SI(bit0[0]), .QN(bit0[2]));
  BUFx2_ASAP7_75t_SL repeater (.A(bit0[2]), .Y(bit0[3]));
  SDFHx1_ASAP7_75t_R \u_llr.stage3_q[0]$_DFF_P_  (.CLK(clk_leaf), .D(bit0[3]), .SE(scan_en), .SI(bit0[2]), .QN(llr_out[0]));
  BUFx2_ASAP7_75t_R scan_buffer (.A(llr_out[0]), .Y(scan_tail));

  DFFHQNx1_ASAP7_75t_R \u_llr.stage1_q[1]$_DFF_P_  (.CLK(clk_leaf), .D(llr_in[1]), .QN(\bit1_q[0] ));
  DFFHQNx1_ASAP7_75t_L \u_llr.stage2_q[1]$_DFF_P_  (.CLK(clk_leaf), .D(\bit1_q[0] ), .QN(\bit1_q[1] ));
  DFFHQNx1_ASAP7_75t_R \u_llr.stage3_q[1]$_DFF_P_  (.CLK(clk_leaf), .D(\bit1_q[1] ), .QN(\bit1_q[2] ));
  INVx2_ASAP7_75t_R \u_llr.inv[1]  (.A(\bit1_q[2] ), .Y(out1));

  assign llr_out[1] = out1;
  assign scan_out = scan_tail;
endmodule
