// The coefficient address goes straight into the macro (three stages)
module fetch_case (clk, fetch_mode, next_addr, stage_data, lane_y, lane_coef);
  input clk;
  input fetch_mode;
  input next_addr;
  input stage_data;
  output lane_y;
  output lane_coef;
  wire fetch_addr_qn;
  wire station_qn;
  wire station;
  wire [33:0] bank_rd;
  wire read_next;
  wire read_qn;
  wire amat_addr_qn;
  wire amat_station_qn;
  wire [63:0] amat_rd;
  wire coef_qn;

  // measurement bank
  DFFHQNx1_ASAP7_75t_R \fetch_addr[0]$_DFF_P_  (.CLK(clk), .D(next_addr), .QN(fetch_addr_qn));
  SDFHx1_ASAP7_75t_R \u_meas_bank_0.station_addr_q[0]$_DFF_P_  (.CLK(clk), .D(fetch_addr_qn), .SE(1'b0), .SI(1'b0),
    .QN(station_qn));
  INVx1_ASAP7_75t_R station_inverter (.A(station_qn), .Y(station));
  fakeram7_256x34 \u_meas_bank_0.u_sram.u_macro  (.clk(clk), .ce_in(fetch_mode), .we_in(1'b0),
    .addr_in({ 7'b0, station }), .wd_in(34'h0), .rd_out(bank_rd));
  AO22x1_ASAP7_75t_R read_mux (.A1(bank_rd[1]), .A2(fetch_mode), .B1(stage_data), .B2(fetch_mode), .Y(read_next));
  DFFHQNx1_ASAP7_75t_R \u_meas_bank_0.read_station_q[0]$_DFF_P_  (.CLK(clk), .D(read_next), .QN(read_qn));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.y0[0][0]$_DFF_P_  (.CLK(clk), .D(read_qn), .QN(lane_y));

  // coefficient memory
  DFFHQNx1_ASAP7_75t_R \u_sequencer.amat_addr[0]$_DFF_P_  (.CLK(clk), .D(next_addr), .QN(amat_addr_qn));
  DFFHQNx1_ASAP7_75t_R \u_sequencer.amat_station_addr[0]$_DFF_P_  (.CLK(clk), .D(amat_addr_qn), .QN(amat_station_qn));
  fakeram_256x64 \u_sequencer.u_amat.u_macro  (.clk(clk), .ce_in(fetch_mode), .we_in(1'b0),
    .addr_in({ 6'b0, amat_addr_qn, 1'b1 }), .wd_in(64'h0), .rd_out(amat_rd));
  DFFHQNx1_ASAP7_75t_R \coef[0]$_DFF_P_  (.CLK(clk), .D(amat_rd[0]), .QN(coef_qn));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_lane.coef_q[0]$_DFF_P_  (.CLK(clk), .D(coef_qn), .QN(lane_coef));
endmodule
