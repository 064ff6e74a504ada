# Stash slice, hardened partition
include = "signoff/psb_slice.limits.toml"
design = "designs/psb_slice.json"
patience = 3

[files]
synth = "build/psb_slice/synth/psb_slice.v"
def = "build/psb_slice/final/psb_slice.def"
gds = "build/psb_slice/final/psb_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/psb_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/psb_slice.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# the descriptor ring SRAM appears only in the top's RTL, which the bench runs around the slice
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Slice port budgets, derived from the floorplan distances in the plan
[[timing.port]]
name = ["psh_*", "snp_*", "rsp_*", "dsc_*", "evt_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Inputs that the slice reads nowhere, as the port table of the interface specifies
[[allow]]
what = "unread_input"
names = ["ld_addr[0]", "ld_addr[1]", "ld_addr[2]", "ld_addr[3]"]
reason = "a load answers with a whole 16-byte chunk, so the address's byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass, and its clock gates open on scan_en; the port keeps the slice's test ports as the plan lists them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Activity for power: the sustained workload's steady window alone
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
