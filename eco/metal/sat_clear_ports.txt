# ports of sat_clear: the register whose pin carries or takes each net (REGISTER/PIN; Q is the
# output of an inverter on the register's QN), or a query of the net's function (scripts/net_query.py)
bus_valid_n input u_cdc_handshake.bus_valid$*/QN
bus_write_n input u_cdc_handshake.bus_write$*/QN
other_address input query u_cdc_handshake: ~(bus_addr == 3)
bus_wdata_n[3] input u_cdc_handshake.bus_wdata[3]$*/QN
bus_wdata_n[2] input u_cdc_handshake.bus_wdata[2]$*/QN
pivot_sat input u_sequencer.pivot_sat$*/Q
coef_sat input u_sequencer.coef_sat$*/Q
sat_band_n[1] input u_sequencer.sat_band[1]$*/QN
sat_band_n[0] input u_sequencer.sat_band[0]$*/QN
pivot_flag_old input u_regs.pivot_flag$*/D
coef_flag_old input u_regs.coef_flag$*/D
pivot_band_old[1] input u_regs.pivot_band[1]$*/D
pivot_band_old[0] input u_regs.pivot_band[0]$*/D
coef_band_old[1] input u_regs.coef_band[1]$*/D
coef_band_old[0] input u_regs.coef_band[0]$*/D
pivot_flag_d output u_regs.pivot_flag$*/D
coef_flag_d output u_regs.coef_flag$*/D
pivot_band_d[1] output u_regs.pivot_band[1]$*/D
pivot_band_d[0] output u_regs.pivot_band[0]$*/D
coef_band_d[1] output u_regs.coef_band[1]$*/D
coef_band_d[0] output u_regs.coef_band[0]$*/D
