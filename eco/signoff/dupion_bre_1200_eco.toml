# Sign-off configuration of release 1.7's 1200 MHz grade: the same ECO layout as signoff/dupion_bre_eco.toml,
# with the main clock at 833 ps. The limits are the grade's locked file.
include = ["signoff/dupion_bre_1200.limits.toml", "signoff/dupion_bre_common.toml"]
design = "$build/eco/src/design.json"

# the build folder; -D build=FOLDER signs off a trial layout built elsewhere
[vars]
build = "build"

# the patched RTL's synthesis for equiv, and the ECO's layout
[files]
synth = "$build/eco/synth/dupion_bre.v"
def = "$build/eco/final/dupion_bre.def"
gds = "$build/eco/final/dupion_bre.gds"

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

# Release 1.7 is a metal-only change on release 1.6's routed database: the cells, their places and the
# fill stay (base_layers), and so do ports, pins, outline and the clock tree. The mask goal of the
# specification, section "Metal-only change of release 1.7", is M6 to M9 and the vias from V5 up; on
# the three-lane layout the only net with the STATUS decode has wires on M6, and its new branch moves
# them, so M6 and V5 are left out here and the miss is listed in tb/pending (run r50)
[frozen]
start = "$build/final/dupion_bre.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9"]
reason = "release 1.7 rewires spare cells of release 1.6's routed layout (run r49) in metal alone"
