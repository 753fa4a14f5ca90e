kind = "block"
kit = "asap7"
cells = 160000
related_clocks = [["clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3

# macro power scaled from 1.475 to 1.6 GHz, since each access draws the same energy
[power]
macro_mw.fakeram_256x64 = 3.26
macro_mw.fakeregfile_64x64 = 1.63

[routing]
top_layer = "M7"

# clocks of the 1.6 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# port budgets, in picoseconds as at 1.475 GHz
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

# throughput: 1,792 x 1,792 per eye, both eyes, at 100 Hz (1.6e9 / 39,200 tiles a second)
[[goal]]
figure = "bench_tile_cycles"
max = 40816

# latency of the 1.475 GHz grade exactly, since the display pipe budgets it as fixed
[[goal]]
figure = "bench_latency_cycles"
min = 6
max = 6

# outline of the 1.475 GHz grade exactly: die 231.12 x 155.52 um
[[goal]]
figure = "die_area_um2"
min = 35943
max = 35944
