# Sign-off configuration of release 1.7 on the four-lane derivative: the same metal-only change on
# its own release 1.6 routed database in build/l4. The limits are the derivative's locked file.
include = ["signoff/dupion_bre_l4.limits.toml", "signoff/dupion_bre_common.toml"]
design = "$build/eco/src/designs/dupion_bre_l4.json"

# The patched RTL's synthesis draws the four lanes' multipliers anew, unlike the layout's, so the
# equivalence check must prove them, not match them: at the default time-outs 376 product registers
# were left undecided after 986 s (run r52). Every tool here gets four times its time-out.
patience = 4

# the build folder; -D build=FOLDER signs off a trial layout built elsewhere
[vars]
build = "build/l4"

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

# Release 1.7 is a metal-only change on release 1.6's routed database: the cells, their places and the
# fill stay (base_layers), and so do ports, pins, outline and the clock tree; M6 to M9 and the vias
# from V5 up keep release 1.6's shapes, the mask goal of the specification, section "Metal-only change
# of release 1.7"
[frozen]
start = "$build/final/dupion_bre.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.7 rewires spare cells of release 1.6's routed layout (run r49) in metal alone"
