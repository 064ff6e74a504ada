# Glasgow-PSB top level
include = ["signoff/psb_top.limits.toml", "signoff/psb_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/psb_top/synth/psb_top.v"
def = "build/psb_top/final/psb_top.def"
gds = "build/psb_top/final/psb_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/psb_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/psb_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "psb_slice"
lef = "build/psb_slice/abstract/psb_slice.lef"
gds = "build/psb_slice/final/psb_slice.gds"
lib = { slow = "build/psb_slice/abstract/psb_slice_SS.lib", typical = "build/psb_slice/abstract/psb_slice_TT.lib", fast = "build/psb_slice/abstract/psb_slice_FF.lib" }

# Scan ports in functional mode, timed so that scan_en reaches the far slices
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
