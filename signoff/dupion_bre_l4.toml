# Sign-off configuration of the four-lane derivative: the same RTL with four lanes (its design file
# sets BRE_LANES), its own netlist, outline and layout in build/l4, main clock 941 ps. The limits
# come from the specification's locked file for the derivative.
include = ["signoff/dupion_bre_l4.limits.toml", "signoff/dupion_bre_common.toml"]
design = "designs/dupion_bre_l4.json"

# the build folder; -D build=FOLDER signs off a trial layout built elsewhere
[vars]
build = "build/l4"

[files]
synth = "$build/synth/dupion_bre.v"
def = "$build/final/dupion_bre.def"
gds = "$build/final/dupion_bre.gds"

[[mode]]
name = "func"
sdc = ["constraints/dupion_bre_func.sdc"]
vars = { CLK_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/dupion_bre_shift.sdc"]

# setup margin at SS, as at the three-lane block's 941 ps level
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

# logic power at the workload (TT), the three-lane block's bound
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.0

# energy of one refinement at the workload (uJ), recorded beside the three-lane block's
[[goal]]
figure = "refine_energy_uj"
value = "power_mw * bench_refine_cycles * 0.941e-6"
