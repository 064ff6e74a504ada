# Glasgow-PSB top level, limits from the specification
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own logic; the ceiling is twice that
cells = 32000

# drop at the top; each slice takes the other 0.8 of the 3% per rail
[limits]
ir_drop_pct = 2.2

# the top routes on M1 to M7, and M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# descriptor ring SRAM power for IR analysis, estimate
[power.macro_mw]
fakeregfile_128x64 = 2.0

# functional clocks, 900 MHz core and 200 MHz register ring
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.033]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# port budgets in functional mode, from the mean clock arrival
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["snoop_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cons*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# port budgets in scan shift, 40% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload, 28.8 GB/s at ingress
[[goal]]
figure = "bench_push_gbps"
min = 28.8

# load hit latency, cycles from request to data
[[goal]]
figure = "bench_load_hit_cycles"
max = 5

# outline at RTL freeze: four slices of at most 25,500 um2, 10 um channels and
# edge strips, a 13.5 um north strip, at 2.5:1, about 617 x 247 um
[[goal]]
figure = "die_area_um2"
max = 153000
