# the specification's limits for the level ltm at its 1.25 GHz speed grade:
# the block's limits with clk_core at 0.800 ns, the divided clocks and ls_clk
# following it, the pixel rate at 1.25 Gpixel/s and the macro power scaled
# with the clock (the requirements' figures times 1.25/1.125, rounded up)
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 4.45
macro_mw.fakeregfile_128x64 = 1.67
macro_mw.fakeram_256x64 = 1.12

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 3.200
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ls_clk"
modes = ["func"]
period_ns = 3.200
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
min = 1.2497

[[goal]]
figure = "bench_latency_cycles"
max = 17

[[goal]]
figure = "bench_solve_quarter_cycles"
max = 60000

# the outline of the block's grade, at 54% utilization of the frozen design's placed area
[[goal]]
figure = "die_area_um2"
max = 38500
