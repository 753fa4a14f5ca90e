# the block settings of the delivered release, with the models and bench of its patched copy
[[macro]]
name = "fakeram_256x64"
model = ["build/src/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/src/sim/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each taken through a two-stage synchronizer of its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch where scan chain 0 passes from the cfg_clk registers to the clk registers (specification, Scan)"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (interface, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["isp_tlast", "pass_tlast", "virt_tlast"]
reason = "input tiles are framed by the start bit of tuser and a fixed beat count, and tlast is not read on inputs (interface, Streams)"

[[allow]]
what = "unread_input"
names = ["isp_tdata[0]"]
reason = "luma enters the network as L >> 1 (specification, Input conversion)"

[[allow]]
what = "unread_input"
names = ["pass_tdata[30]", "pass_tdata[31]", "pass_tdata[62]", "pass_tdata[63]"]
reason = "bits 31:30 and 63:62 of a passthrough beat are ignored (interface, Pixel streams)"

# port environment (specification, Port environment)
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_clk"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 10

# scan ports stay timed in func mode, with a nominal outside share (constraints, func mode)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# both ends of the COLUMNS range, where passes start and end inside a word and the requantizer merges
[[extra_bench]]
top = "hoc_tb"
files = ["build/src/tb/hoc_tb.sv", "build/src/tb/hoc_tb_axil_monitor.sv", "build/src/tb/hoc_tb_stream_monitor.sv",
  "build/src/tb/hoc_tb_latency_monitor.sv", "build/src/tb/hoc_tb_reset_monitor.sv"]
plusargs = ["+test=mixed +cases=build/src/tests/cases/"]
defines = ["HOC_COLUMNS=3"]

[[extra_bench]]
top = "hoc_tb"
files = ["build/src/tb/hoc_tb.sv", "build/src/tb/hoc_tb_axil_monitor.sv", "build/src/tb/hoc_tb_stream_monitor.sv",
  "build/src/tb/hoc_tb_latency_monitor.sv", "build/src/tb/hoc_tb_reset_monitor.sv"]
plusargs = ["+test=mixed +cases=build/src/tests/cases/"]
defines = ["HOC_COLUMNS=9"]
