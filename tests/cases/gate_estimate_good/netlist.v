// Four clock gates: registers direct and through a clock buffer, one SRAM, and a gate behind a gate
module gate_case (clk, scan_en, load, fetch, lane_busy, y_load, d, q);
  input clk;
  input scan_en;
  input load;
  input fetch;
  input lane_busy;
  input y_load;
  input d;
  output [6:0] q;
  wire regs_gclk;
  wire regs_gclk_buffered;
  wire bank_gclk;
  wire lane_gclk;
  wire y_gclk;
  wire [33:0] bank_rd;

  // register group, one register behind a clock buffer
  ICGx1_ASAP7_75t_R \u_regs.u_gate.u_icg  (.CLK(clk), .ENA(load), .SE(scan_en), .GCLK(regs_gclk));
  DFFHQNx1_ASAP7_75t_R \u_regs.config_q[0]$_DFF_P_  (.CLK(regs_gclk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_regs.config_q[1]$_DFF_P_  (.CLK(regs_gclk), .D(d), .QN(q[1]));
  BUFx2_ASAP7_75t_R regs_clock_buffer (.A(regs_gclk), .Y(regs_gclk_buffered));
  DFFHQNx1_ASAP7_75t_R \u_regs.config_q[2]$_DFF_P_  (.CLK(regs_gclk_buffered), .D(d), .QN(q[2]));

  // SRAM clock pin
  ICGx1_ASAP7_75t_R \u_meas_bank_0.u_sram.u_gate.u_icg  (.CLK(clk), .ENA(fetch), .SE(scan_en), .GCLK(bank_gclk));
  fakeram7_256x34 \u_meas_bank_0.u_sram.u_macro  (.clk(bank_gclk), .ce_in(fetch), .we_in(1'b0),
    .addr_in(8'h00), .wd_in(34'h0), .rd_out(bank_rd));

  // lane gate with a context gate behind it
  ICGx1_ASAP7_75t_R \g_lane[0].u_lane.u_gate.u_icg  (.CLK(clk), .ENA(lane_busy), .SE(scan_en), .GCLK(lane_gclk));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.product_q[0]$_DFF_P_  (.CLK(lane_gclk), .D(bank_rd[0]), .QN(q[3]));
  ICGx1_ASAP7_75t_R \g_lane[0].u_lane.g_context[1].u_y_gate.u_icg  (.CLK(lane_gclk), .ENA(y_load), .SE(scan_en),
    .GCLK(y_gclk));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.g_context[1].y_slot[0]$_DFF_P_  (.CLK(y_gclk), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.g_context[1].y_slot[1]$_DFF_P_  (.CLK(y_gclk), .D(d), .QN(q[5]));

  // ungated register
  DFFHQNx1_ASAP7_75t_R \u_regs.status_q[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(q[6]));
endmodule
