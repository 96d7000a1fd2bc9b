# Sign-off configuration of release 1.7 at 1.0625 GHz: the three-lane block's metal-only change of
# the saturation flags (write-1-to-clear), on release 1.6's routed database. The limits are the base
# level's locked file; the design file is the patched copy that make eco-src writes.
include = ["signoff/dupion_bre.limits.toml", "signoff/dupion_bre_common.toml"]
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
