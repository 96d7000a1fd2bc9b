# dupion_bre scan shift mode (ps, fF)

# main clock, shifting
create_clock -name clk -period 10000 [get_ports clk]

# AHB fabric clock, shifting the hclk chain
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan
# scan_en is high through the whole shift, so every flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so their own delays get a 10% derate instead of 5%.
set sram_masters [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, 40% of the period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# FFT stream, LLR bus and estimate stream
set main_inputs [get_ports {fft_valid fft_first fft_data[*] llr_in[*] est_ready}]
set main_outputs [get_ports {fft_ready llr_out[*] est_valid est_first est_data[*]}]
set_input_delay {*}$main -max 4000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 4000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs

# AHB slave and interrupt
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric -max 4000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 4000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports
# Each chain holds registers of one clock. The scan stitch gives the hclk registers the last
# chain, because chains go to the clocks in order of their flop counts.
set fabric_chains {15}
set main_scan_in {}
set main_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    set domain [expr {$chain in $fabric_chains ? "fabric" : "main"}]
    lappend ${domain}_scan_in "scan_in\[$chain\]"
    lappend ${domain}_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$main -max 4000 [get_ports scan_en]
set_input_delay {*}$main -min 0 [get_ports scan_en]
set_input_delay {*}$main -max 4000 [get_ports $main_scan_in]
set_input_delay {*}$main -min 0 [get_ports $main_scan_in]
set_output_delay {*}$main -max 4000 [get_ports $main_scan_out]
set_output_delay {*}$main -min 0 [get_ports $main_scan_out]
set_input_delay {*}$fabric -max 4000 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max 4000 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# resets
set_input_delay {*}$main -max 4000 [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]

# rst_n is asynchronous at the pin and is sampled only by the reset synchronizer's first stage.
# Its path is bounded to its budget outside plus one clk period, and it has no hold check.
set_max_delay -ignore_clock_latency 14000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# No chain mixes the clocks, so only functional paths cross, and shifting never uses them.
# They keep the functional mode's bound of one capture period and have no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The clk to hclk crossings are functional paths too, unused while shifting. Same bound, no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
