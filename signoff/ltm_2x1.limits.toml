# the specification's limits for the level ltm_2x1, the block laid out in a 2:1
# outline: the block's limits, unchanged
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.0

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 3.556
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ls_clk"
modes = ["func"]
period_ns = 3.556
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# pixel interfaces
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# light source, timed from the forwarded ls_clk
[[timing.port]]
name = ["ls_code_*", "ls_strobe"]
modes = ["func"]
output_ns = [0.0, 1.95]
against = "pin"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# throughput and latency from the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "pixel_rate_gpps"
value = "bench_pixels_per_cycle / period_ns"
min = 1.1247

[[goal]]
figure = "bench_latency_cycles"
max = 17

[[goal]]
figure = "bench_solve_quarter_cycles"
max = 60000

# outline at 54% utilization of the frozen design's placed area
[[goal]]
figure = "die_area_um2"
max = 38500
