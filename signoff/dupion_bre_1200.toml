# Sign-off configuration of the 1200 MHz speed grade: the same layout and files as the 1.0625 GHz
# level (signoff/dupion_bre.toml), with the main clock at 833 ps. The limits come from the
# specification's locked file for the grade.
include = ["signoff/dupion_bre_1200.limits.toml", "signoff/dupion_bre_common.toml"]
design = "design.json"

# the build folder; -D build=FOLDER signs off a trial layout built elsewhere
[vars]
build = "build"

[files]
synth = "$build/synth/dupion_bre.v"
def = "$build/final/dupion_bre.def"
gds = "$build/final/dupion_bre.gds"

[[mode]]
name = "func"
sdc = ["constraints/dupion_bre_func.sdc"]
vars = { CLK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/dupion_bre_shift.sdc"]

# The workload runs with the main clock at the grade's period: the bench takes the first +period_ns
# it is given, and sign-off appends design.json's (0.941) after this one.
[power]
workload = "test=workload +period_ns=0.833"

# logic power at the workload (TT): the 1.0625 GHz level's 20 mW scaled to 1.2 GHz
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 22.6

# setup margin at SS at 833 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010
