# Tone engine partition sign-off
include = "signoff/tone_engine.limits.toml"
design = "designs/tone_engine.json"

[files]
synth = "build/tone_engine/synth.v"
odb = "build/tone_engine/final.odb"
gds = "build/tone_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/memory_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/memory_models.sv"]

# The partition is tested where it stands, in the top's testbench with the frame buffers
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/memory_models.sv"]

# Modes, each holding every test input by case analysis
[[mode]]
name = "func"
sdc = ["constraints/tone_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_engine/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tone_engine/mbist.sdc"]

# Partition port budgets
# Every port is registered on both sides. The top's register and up to 2.7 mm of repeated wire take
# 5.0 ns outside, which leaves 3.08 ns inside after setup uncertainty.
[[timing.port]]
name = "*"
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

# Scan chains stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches four chains by location after synthesis"

# Power at the testbench's peak window, all tones tracking while frames drain
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 1.3's bars: timing no more than 10 ps below 1.1's sign-off (setup +0.184 ns, hold
# +0.056 ns, release-5), and workload power no more than 1% above 1.2's (89.8 mW, release-7)
[[goal]]
figure = "setup_slack_ns"
min = 0.174

[[goal]]
figure = "hold_slack_ns"
min = 0.046

[[goal]]
figure = "power_mw"
max = 90.7
