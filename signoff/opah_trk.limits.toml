# Opah-TRK sign-off limits
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
# Drop at the workload power, so that 1.25 times peak stays within the top share of 1.2%
ir_drop_pct = 0.96

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "tone_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "res_*"
# res_ready comes from the same far link framer as the results go to
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_retune_latency_cycles"
max = 32

# Notched outline around the partition column and the arm, fixed at RTL freeze: bounding box
# 12.29 mm2 (about 3298 x 3726 um, notch 40% of width by 45% of height)
[[goal]]
figure = "die_area_um2"
max = 12300000
