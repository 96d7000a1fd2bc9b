// Bad case: a spare flop with its SE on scan_en, not on a tie cell. Small scan netlist of dupion_bre: 16 chains of two to four flops
module dupion_bre (clk,
    est_first,
    est_ready,
    est_valid,
    fft_first,
    fft_ready,
    fft_valid,
    hclk,
    hready,
    hreadyout,
    hresetn,
    hresp,
    hsel,
    hwrite,
    irq,
    rst_n,
    scan_en,
    est_data,
    fft_data,
    haddr,
    hrdata,
    hsize,
    htrans,
    hwdata,
    llr_in,
    llr_out,
    scan_in,
    scan_out);
 input clk;
 output est_first;
 input est_ready;
 output est_valid;
 input fft_first;
 output fft_ready;
 input fft_valid;
 input hclk;
 input hready;
 output hreadyout;
 input hresetn;
 output hresp;
 input hsel;
 input hwrite;
 output irq;
 input rst_n;
 input scan_en;
 output [127:0] est_data;
 input [63:0] fft_data;
 input [11:0] haddr;
 output [31:0] hrdata;
 input [2:0] hsize;
 input [1:0] htrans;
 input [31:0] hwdata;
 input [263:0] llr_in;
 output [263:0] llr_out;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire clknet_gated_clk;
 wire hclknet_0_hclk;
 wire scan_en_net;
 wire tie_lo;
 wire _000000_;
 wire net_hold_0;
 wire _000001_;
 wire scan_out_net_0;
 wire _000002_;
 wire net_buf_1;
 wire _000003_;
 wire _000004_;
 wire scan_out_net_1;
 wire _000005_;
 wire net_inv_2;
 wire net_inv2_2;
 wire _000006_;
 wire _000007_;
 wire _000008_;
 wire scan_out_net_2;
 wire _000009_;
 wire _000010_;
 wire scan_out_net_3;
 wire _000011_;
 wire net_hold_4;
 wire _000012_;
 wire _000013_;
 wire scan_out_net_4;
 wire _000014_;
 wire net_buf_5;
 wire _000015_;
 wire _000016_;
 wire _000017_;
 wire scan_out_net_5;
 wire _000018_;
 wire net_inv_6;
 wire net_inv2_6;
 wire _000019_;
 wire scan_out_net_6;
 wire _000020_;
 wire _000021_;
 wire _000022_;
 wire scan_out_net_7;
 wire _000023_;
 wire net_hold_8;
 wire _000024_;
 wire _000025_;
 wire _000026_;
 wire scan_out_net_8;
 wire _000027_;
 wire net_buf_9;
 wire _000028_;
 wire scan_out_net_9;
 wire _000029_;
 wire net_inv_10;
 wire net_inv2_10;
 wire _000030_;
 wire _000031_;
 wire scan_out_net_10;
 wire _000032_;
 wire _000033_;
 wire _000034_;
 wire _000035_;
 wire scan_out_net_11;
 wire _000036_;
 wire net_hold_12;
 wire _000037_;
 wire scan_out_net_12;
 wire _000038_;
 wire net_buf_13;
 wire _000039_;
 wire _000040_;
 wire scan_out_net_13;
 wire _000041_;
 wire net_inv_14;
 wire net_inv2_14;
 wire _000042_;
 wire _000043_;
 wire _000044_;
 wire scan_out_net_14;
 wire _000045_;
 wire _000046_;
 wire scan_out_net_15;

 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_lo));
 SDFHx1_ASAP7_75t_R spare_m00_0 (.CLK(clknet_leaf_0_clk),
    .D(tie_lo),
    .SE(scan_en),
    .SI(tie_lo));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 ICGx1_ASAP7_75t_R \u_lane.u_gate.u_icg  (.CLK(clknet_leaf_0_clk),
    .ENA(tie_lo),
    .SE(scan_en_net),
    .GCLK(clknet_gated_clk));
 BUFx4_ASAP7_75t_R clkbuf_0_hclk (.A(hclk),
    .Y(hclknet_0_hclk));
 BUFx4_ASAP7_75t_R scan_en_leaf_buf_0 (.A(scan_en),
    .Y(scan_en_net));
 SDFHx2_ASAP7_75t_L \u_corr.state_q[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000000_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[0]));
 HB1xp67_ASAP7_75t_R hold0 (.A(_000000_),
    .Y(net_hold_0));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[1]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000001_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_hold_0));
 BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(_000001_),
    .Y(scan_out_net_0));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[4]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000002_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_L rebuffer1 (.A(_000002_),
    .Y(net_buf_1));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[5]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000003_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_buf_1));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[6]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000004_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000003_));
 BUFx2_ASAP7_75t_R scan_out_buf_1 (.A(_000004_),
    .Y(scan_out_net_1));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[8]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000005_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_R inv2a (.A(_000005_),
    .Y(net_inv_2));
 INVx1_ASAP7_75t_L inv2b (.A(net_inv_2),
    .Y(net_inv2_2));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[9]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000006_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_inv2_2));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[10]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000007_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000006_));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[11]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000008_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000007_));
 BUFx2_ASAP7_75t_R scan_out_buf_2 (.A(_000008_),
    .Y(scan_out_net_2));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[12]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000009_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[13]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000010_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000009_));
 BUFx2_ASAP7_75t_R scan_out_buf_3 (.A(_000010_),
    .Y(scan_out_net_3));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[16]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000011_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[4]));
 HB1xp67_ASAP7_75t_R hold4 (.A(_000011_),
    .Y(net_hold_4));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[17]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000012_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_hold_4));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[18]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000013_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000012_));
 BUFx2_ASAP7_75t_R scan_out_buf_4 (.A(_000013_),
    .Y(scan_out_net_4));
 SDFHx2_ASAP7_75t_L \u_lane.state_q[20]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000014_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[5]));
 BUFx2_ASAP7_75t_L rebuffer5 (.A(_000014_),
    .Y(net_buf_5));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[21]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000015_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_buf_5));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[22]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000016_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000015_));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[23]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000017_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000016_));
 BUFx2_ASAP7_75t_R scan_out_buf_5 (.A(_000017_),
    .Y(scan_out_net_5));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[24]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000018_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[6]));
 INVx1_ASAP7_75t_R inv6a (.A(_000018_),
    .Y(net_inv_6));
 INVx1_ASAP7_75t_L inv6b (.A(net_inv_6),
    .Y(net_inv2_6));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[25]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000019_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_inv2_6));
 BUFx2_ASAP7_75t_R scan_out_buf_6 (.A(_000019_),
    .Y(scan_out_net_6));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[28]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000020_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[29]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000021_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000020_));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[30]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000022_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000021_));
 BUFx2_ASAP7_75t_R scan_out_buf_7 (.A(_000022_),
    .Y(scan_out_net_7));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[32]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000023_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[8]));
 HB1xp67_ASAP7_75t_R hold8 (.A(_000023_),
    .Y(net_hold_8));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[33]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000024_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_hold_8));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[34]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000025_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000024_));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[35]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000026_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000025_));
 BUFx2_ASAP7_75t_R scan_out_buf_8 (.A(_000026_),
    .Y(scan_out_net_8));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[36]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000027_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[9]));
 BUFx2_ASAP7_75t_L rebuffer9 (.A(_000027_),
    .Y(net_buf_9));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[37]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000028_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_buf_9));
 BUFx2_ASAP7_75t_R scan_out_buf_9 (.A(_000028_),
    .Y(scan_out_net_9));
 SDFHx2_ASAP7_75t_L \u_corr.state_q[40]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000029_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[10]));
 INVx1_ASAP7_75t_R inv10a (.A(_000029_),
    .Y(net_inv_10));
 INVx1_ASAP7_75t_L inv10b (.A(net_inv_10),
    .Y(net_inv2_10));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[41]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000030_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_inv2_10));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[42]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000031_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000030_));
 BUFx2_ASAP7_75t_R scan_out_buf_10 (.A(_000031_),
    .Y(scan_out_net_10));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[44]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000032_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[45]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000033_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000032_));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[46]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000034_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000033_));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[47]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000035_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000034_));
 BUFx2_ASAP7_75t_R scan_out_buf_11 (.A(_000035_),
    .Y(scan_out_net_11));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[48]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000036_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[12]));
 HB1xp67_ASAP7_75t_R hold12 (.A(_000036_),
    .Y(net_hold_12));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[49]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000037_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_hold_12));
 BUFx2_ASAP7_75t_R scan_out_buf_12 (.A(_000037_),
    .Y(scan_out_net_12));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[52]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000038_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[13]));
 BUFx2_ASAP7_75t_L rebuffer13 (.A(_000038_),
    .Y(net_buf_13));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[53]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000039_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_buf_13));
 SDFHx1_ASAP7_75t_R \u_lane.state_q[54]$_DFF_P_  (.CLK(clknet_gated_clk),
    .QN(_000040_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000039_));
 BUFx2_ASAP7_75t_R scan_out_buf_13 (.A(_000040_),
    .Y(scan_out_net_13));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[56]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000041_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[14]));
 INVx1_ASAP7_75t_R inv14a (.A(_000041_),
    .Y(net_inv_14));
 INVx1_ASAP7_75t_L inv14b (.A(net_inv_14),
    .Y(net_inv2_14));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[57]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000042_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(net_inv2_14));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[58]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000043_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000042_));
 SDFHx1_ASAP7_75t_R \u_corr.state_q[59]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .QN(_000044_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000043_));
 BUFx2_ASAP7_75t_R scan_out_buf_14 (.A(_000044_),
    .Y(scan_out_net_14));
 SDFHx2_ASAP7_75t_L \u_ahb.state_q[60]$_DFF_P_  (.CLK(hclknet_0_hclk),
    .QN(_000045_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R \u_ahb.state_q[61]$_DFF_P_  (.CLK(hclknet_0_hclk),
    .QN(_000046_),
    .D(tie_lo),
    .SE(scan_en_net),
    .SI(_000045_));
 BUFx2_ASAP7_75t_R scan_out_buf_15 (.A(_000046_),
    .Y(scan_out_net_15));

 assign scan_out[0] = scan_out_net_0;
 assign scan_out[1] = scan_out_net_1;
 assign scan_out[10] = scan_out_net_10;
 assign scan_out[11] = scan_out_net_11;
 assign scan_out[12] = scan_out_net_12;
 assign scan_out[13] = scan_out_net_13;
 assign scan_out[14] = scan_out_net_14;
 assign scan_out[15] = scan_out_net_15;
 assign scan_out[2] = scan_out_net_2;
 assign scan_out[3] = scan_out_net_3;
 assign scan_out[4] = scan_out_net_4;
 assign scan_out[5] = scan_out_net_5;
 assign scan_out[6] = scan_out_net_6;
 assign scan_out[7] = scan_out_net_7;
 assign scan_out[8] = scan_out_net_8;
 assign scan_out[9] = scan_out_net_9;
endmodule
