kind = "block"
kit = "asap7"
cells = 160000
related_clocks = [["clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

[routing]
top_layer = "M7"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.67797
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.35593
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# port budgets
[[timing.port]]
name = "isp_*"
modes = ["func"]
input_ns = [0.0, 0.373]
output_ns = [0.0, 0.373]

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]

[[timing.port]]
name = "virt_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]

[[timing.port]]
name = "comp_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]

[[timing.port]]
name = "mask_*"
modes = ["func"]
input_ns = [0.0, 0.339]
output_ns = [0.0, 0.339]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# throughput and latency
[[goal]]
figure = "bench_tile_cycles"
max = 41808

[[goal]]
figure = "bench_latency_cycles"
max = 10

# outline fixed at RTL freeze: die 231.12 x 155.52 um (core 226.8 x 151.2 um, 1.5:1 at 63% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 35944
