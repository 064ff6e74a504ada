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

# Structure that the interface specifies
[[allow]]
what = "latch"
names = ["scan_lockup_2_0", "scan_lockup_2_1", "scan_lockup_3_2", "scan_lockup_3_3"]
reason = "lockup latches where a scan chain passes between core_clk and ring_clk flops"

[[allow]]
what = "constant_output"
names = ["cons0_pop_desc[63]", "cons1_pop_desc[63]", "cons2_pop_desc[63]", "cons3_pop_desc[63]"]
reason = "bit 63 of a descriptor is always 1, as the interface's descriptor format gives it"

[[allow]]
what = "unread_input"
names = ["mesh_in_side[62]", "mesh_in_side[63]"]
reason = "the block ignores mesh in sideband bits [63:62], which the interface keeps at zero"

[[allow]]
what = "unread_input"
names = ["snoop_addr[0]", "snoop_addr[1]", "snoop_addr[2]", "snoop_addr[3]", "snoop_addr[4]", "snoop_addr[5]"]
reason = "a snoop names a 64-byte line, so the address's byte offset is ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
