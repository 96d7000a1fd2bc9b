# Dupion-BRE beam-refinement engine, four-lane derivative: the specification's limits for the one
# flat block built with four lanes, on its own outline.

kind = "block"
kit = "asap7"

# With four lanes the block synthesizes to about 62,000 standard cells (first synthesis at four
# lanes: 61,800). This is the ceiling, twice the estimate, because synthesis settings alone move the
# count by half.
cells = 124000

[limits]
# Static IR drop per rail, with 3 mW per 256-word macro and 2 mW per 128-word macro.
ir_drop_pct = 3.0

[routing]
# Signal routing on M1-M7. M8 and M9 carry power only.
top_layer = "M7"

[power.macro_mw]
fakeram7_256x34 = 3.0
fakeram_256x64 = 3.0
fakeram7_128x64 = 2.0

# Clocks. Functional mode: main clock 1.0625 GHz and AHB fabric clock 400 MHz, asynchronous.
# Scan shift mode: every clock shifts at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode, by interface.
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["fft_*", "est_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Every other port, and every port in scan shift: 40% of its clock's period each way.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Refinement time: 36,000 cycles with four lanes, scaling inversely with the lane count (3 to 5).
# The testbench's workload run prints FIGURE refine_cycles and FIGURE lanes.
[[goal]]
figure = "refine_lane_cycles"
value = "bench_refine_cycles * bench_lanes"
max = 144000

# The derivative is built with four lanes.
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# Outline: a 2:1 rectangle at 52% starting utilization of the four-lane netlist, derived as for the
# three-lane block. From the four-lane size (about 9,600 um2 of standard cells, 1,150 um2 of scan
# flop growth, 8,734 um2 of macros) the core is about 135.7 um high, which the 2.16 um row grid takes
# to a die of at most 140.400 x 280.800 um.
[[goal]]
figure = "die_area_um2"
max = 39425
