// the decode term on an XOR2, which no spare module holds
module patch (clk, rst, flag, band_in, mapped_old, band_out_d, mapped);
  input clk;
  input rst;
  input flag;
  input [1:0] band_in;
  input mapped_old;
  output band_out_d;
  output mapped;
  wire d0, d1, q0, q1, q2, n1, n2;
  SDFHx1_ASAP7_75t_R \band[0]$_SDFF_PP0_  (.QN(q0), .CLK(clk), .D(d0), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_R \band[1]$_SDFF_PP0_  (.QN(q1), .CLK(clk), .D(d1), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_R enable$_DFF_P_ (.QN(q2), .CLK(clk), .D(flag), .SE(1'b0), .SI(1'b0));
  NOR2xp33_ASAP7_75t_R _1_ (.Y(d0), .A(rst), .B(band_in[0]));
  NOR2xp33_ASAP7_75t_R _2_ (.Y(d1), .A(rst), .B(band_in[1]));
  NAND2xp5_ASAP7_75t_R _3_ (.Y(n1), .A(q0), .B(q1));
  INVx1_ASAP7_75t_R _4_ (.Y(n2), .A(n1));
  NAND2xp5_ASAP7_75t_R _5_ (.Y(band_out_d), .A(n2), .B(q2));
  XOR2xp5_ASAP7_75t_R _6_ (.Y(mapped), .A(mapped_old), .B(flag));
endmodule
