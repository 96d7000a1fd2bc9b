# Sign-off configuration of the flat block. The limits come from the specification's locked file.
include = "signoff/dupion_bre.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dupion_bre.v"
def = "build/final/dupion_bre.def"
gds = "build/final/dupion_bre.gds"

[[mode]]
name = "func"
sdc = ["constraints/dupion_bre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dupion_bre_shift.sdc"]

# our overwrite models: the platform's OR each write into the old word, and the 128-word macro ships none
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
