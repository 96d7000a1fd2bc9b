# Budget of the four-lane patch, in ps from the launching edge at the registers: the first budget
# of release 1.7, at the grade's 833 ps although the derivative runs at 941 ps (run r50: +23.9 ps
# at 941 ps after layout, where the three-lane file's fanout and load bounds left it 118 ps short).
# Arrivals as in sat_clear_base.sdc.
create_clock -name clk -period 833
set_input_delay -clock clk 130 [get_ports {bus_valid_n bus_write_n bus_wdata_n[*]}]
set_input_delay -clock clk 330 [get_ports other_address]
set_input_delay -clock clk 200 [get_ports {pivot_sat coef_sat}]
set_input_delay -clock clk 150 [get_ports {sat_band_n[*]}]
set_input_delay -clock clk 450 [get_ports {pivot_flag_old coef_flag_old pivot_band_old[*] coef_band_old[*]}]
set_output_delay -clock clk 150 [all_outputs]
