# Sign-off configuration of the flat block at 1.0625 GHz. The limits come from the specification's
# locked file; the files, macros, crossings and inserted ports are shared with the 1200 MHz grade.
include = ["signoff/dupion_bre.limits.toml", "signoff/dupion_bre_common.toml"]
design = "design.json"

# the build folder; -D build=FOLDER signs off a trial layout built elsewhere
[vars]
build = "build"

[files]
synth = "$build/synth/dupion_bre.v"
def = "$build/final/dupion_bre.def"
gds = "$build/final/dupion_bre.gds"

# both levels time the same constraint files; the main clock's period is a variable of the functional mode
[[mode]]
name = "func"
sdc = ["constraints/dupion_bre_func.sdc"]
vars = { CLK_PERIOD = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/dupion_bre_shift.sdc"]

# power at the workload (TT), both resting on the macro models: the specification's release 1.4 bound
# for the one layout that also serves the 1200 MHz grade (release 1.3: 75.12 mW), and the logic's
# share of release 1.1
[[goal]]
figure = "power_mw"
max = 78.0

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.0

# the flow's setup margin at SS, kept at sign-off since release 1.2
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

# energy of one refinement at the workload (uJ), recorded beside the four-lane derivative's
[[goal]]
figure = "refine_energy_uj"
value = "power_mw * bench_refine_cycles * 0.941e-6"
