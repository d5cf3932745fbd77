# Tone engine sign-off limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
# Drop at the workload power, so that 1.25 times peak stays within the partition share of 0.8%
ir_drop_pct = 0.64

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Three 256x32 two-port macros and one 256x64 single-port macro
[[goal]]
figure = "macro_area_um2"
min = 381000

# Outline at 54% start utilization, fixed at RTL freeze: die 1.603 mm2 (about 1818 x 882 um)
[[goal]]
figure = "die_area_um2"
max = 1610000
