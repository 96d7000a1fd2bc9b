# Budget of the patch at 833 ps, in ps from the launching edge at the registers. The arrivals are
# release 1.6's at the slow corner beside the register block (run r50): the crossing's registers
# about 130, the layout's address decode 330, the saturation events 200, the old D cones 450. The
# D pins need about 150 for setup, uncertainty and the spare wires.
create_clock -name clk -period 833
set_input_delay -clock clk 130 [get_ports {bus_valid_n bus_write_n bus_wdata_n[*]}]
set_input_delay -clock clk 330 [get_ports other_address]
set_input_delay -clock clk 200 [get_ports {pivot_sat coef_sat}]
set_input_delay -clock clk 150 [get_ports {sat_band_n[*]}]
set_input_delay -clock clk 450 [get_ports {pivot_flag_old coef_flag_old pivot_band_old[*] coef_band_old[*]}]
set_output_delay -clock clk 150 [all_outputs]

# Spare cells stand apart, so each net of the patch has some microns of wire: one load a weak
# output pair, and the wire's capacitance on every pin (run r50's first budgeted build drove four
# spread loads from one NOR2xp33 and missed by 216 ps)
set_max_fanout 2 [current_design]
set_load 6 [all_outputs]
