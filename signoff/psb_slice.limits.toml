# Glasgow-PSB stash slice, hardened partition, limits from the specification
kind = "block"
kit = "asap7"

# planned 25,000 cells; the ceiling is twice that
cells = 50000

# drop inside the slice; the top takes the other 2.2 of the 3% per rail
[limits]
ir_drop_pct = 0.8

# partitions route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis, estimates
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x28 = 1.0

# functional clock, 900 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# outline at RTL freeze: the slice's cells and 5,969 um2 of macros at 54%
# utilization, about 142 x 180 um at most
[[goal]]
figure = "die_area_um2"
max = 25500
