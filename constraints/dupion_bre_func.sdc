# dupion_bre functional mode (ps, fF)

# main clock: its period (ps) is a variable of the mode, CLK_PERIOD, given by sign-off's [[mode]]
# vars or by the environment: 941 for the 1.0625 GHz level, 833 for the 1200 MHz speed grade. The
# flow builds the one layout at 833 (flow/config.mk). Without it the constraints stop.
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    error "CLK_PERIOD is not set: 941 (1.0625 GHz) or 833 (1200 MHz) ps"
}
if {$clk_period != 941 && $clk_period != 833} {
    error "CLK_PERIOD $clk_period: the specification names 941 and 833 ps only"
}
# 40% of the period, the budget of the ports that the specification sizes by the period
set clk_port_budget [expr {0.4 * $clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]

# AHB fabric clock, asynchronous to clk
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# FFT stream in
set fft_inputs [get_ports {fft_valid fft_first fft_data[*]}]
set_input_delay {*}$main -max 425 $fft_inputs
set_input_delay {*}$main -min 0 $fft_inputs
set_output_delay {*}$main -max 425 [get_ports fft_ready]
set_output_delay {*}$main -min 0 [get_ports fft_ready]

# LLR bus
set_input_delay {*}$main -max 520 [get_ports {llr_in[*]}]
set_input_delay {*}$main -min 0 [get_ports {llr_in[*]}]
set_output_delay {*}$main -max 520 [get_ports {llr_out[*]}]
set_output_delay {*}$main -min 0 [get_ports {llr_out[*]}]

# estimate stream out
set est_outputs [get_ports {est_valid est_first est_data[*]}]
set_output_delay {*}$main -max 425 $est_outputs
set_output_delay {*}$main -min 0 $est_outputs
set_input_delay {*}$main -max 425 [get_ports est_ready]
set_input_delay {*}$main -min 0 [get_ports est_ready]

# AHB slave and interrupt
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports, 40% of the period of the chain's clock (376.4 ps at 941, 333.2 at 833)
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
# scan_en is left free here, so that its paths to every scan flop's SE pin, the clock gates' test
# enables and the SRAM enable masking are timed against its budget as a clk input.
set_input_delay {*}$main -max $clk_port_budget [get_ports scan_en]
set_input_delay {*}$main -min 0 [get_ports scan_en]
set_input_delay {*}$main -max $clk_port_budget [get_ports $main_scan_in]
set_input_delay {*}$main -min 0 [get_ports $main_scan_in]
set_output_delay {*}$main -max $clk_port_budget [get_ports $main_scan_out]
set_output_delay {*}$main -min 0 [get_ports $main_scan_out]
set_input_delay {*}$fabric -max 1000 [get_ports $fabric_scan_in]
set_input_delay {*}$fabric -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric -max 1000 [get_ports $fabric_scan_out]
set_output_delay {*}$fabric -min 0 [get_ports $fabric_scan_out]

# resets
set_input_delay {*}$main -max $clk_port_budget [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]

# rst_n is asynchronous at the pin and is sampled only by the reset synchronizer's first stage.
# Its path is bounded to its 40% budget outside plus one clk period, and it has no hold check.
set_max_delay -ignore_clock_latency [expr {$clk_port_budget + $clk_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# Every hclk to clk crossing is a synchronized request or its held payload. The bound of one clk
# period keeps the payload's skew below the synchronizer's delay. Hold has no meaning across it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Every clk to hclk crossing is a synchronized acknowledge, alive flag or interrupt, or read data
# held until the acknowledge is seen. Bounded and without hold for the same reason.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# scan_en reaches the hclk domain only at the SE pins of the hclk chain's registers. It stays low
# in functional operation, and the test controller changes it only while hclk is stopped (the
# integration notes, section "Scan"), so it is bounded to one hclk period instead of one clk
# period: it must settle within the first hclk cycle after the clock starts.
set_max_delay -ignore_clock_latency 2500 -from [get_ports scan_en] -to [get_clocks hclk]
