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
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and ring_clk flops; the chain stitching names them by chain and place, so they go by their prefix"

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

# Clock and reset crossings, as the interface's Resets and the plan's ring FIFOs give them
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_ring_node.u_core_reset_to_ring.stage1"]
modes = ["func"]
reason = "the core reset pin is asynchronous and meets a two-flop synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_node.u_ring_reset_to_core.stage1"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and meets a two-flop synchronizer in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request_fifo.read_gray", "u_ring_node.u_request_fifo.read_hold", "u_ring_node.u_request_fifo.write_cleared", "u_ring_node.u_request_fifo.write_gray", "u_ring_node.u_response_fifo.read_gray", "u_ring_node.u_response_fifo.read_hold", "u_ring_node.u_response_fifo.write_cleared", "u_ring_node.u_response_fifo.write_gray"]
reason = "Gray pointers and the hold and clear flags of the ring node's two bisynchronous FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_ring_reset_to_core.q"]
to = ["u_ring_node.u_core_side_up.stage1"]
reason = "the core side's copy of the ring reset returns to ring_clk as a flag, so that ring_in_ready rises only once the core side is out of it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_request_fifo.memory"]
to = ["u_ring_node.u_regs.held_addr", "u_ring_node.u_regs.held_data", "u_ring_node.u_regs.held_write"]
reason = "request FIFO words, read only once the write pointer that announces them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_response_fifo.memory"]
to = ["u_ring_node.answer_second", "u_ring_node.ring_out_data"]
reason = "response FIFO words, read only once the write pointer that announces them has passed its synchronizer"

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
