include = "signoff/hoc.limits.toml"
design = "design.json"

[files]
synth = "build/hoc/synth/hoc.v"
def = "build/hoc/final/hoc.def"
gds = "build/hoc/final/hoc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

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

# code that COLUMNS = 8 cannot reach
[[coverage.exclude]]
module = "hoc_requant"
text = ["if (result_fill && 3'(b) > result_byte) begin"]
reason = "with COLUMNS = 8 a layer's last pass ends on column 7, which is byte 7 of its word, so no byte lies above it to be zeroed"

[[coverage.exclude]]
module = "hoc_requant"
text = ["access_data <= writer_state == WRITER_MERGE ? merged : head_data;", "if (head_merge) begin", "WRITER_READ: begin", "WRITER_WAIT: begin", "default: begin"]
reason = "with COLUMNS = 8 every pass starts at channel 0 or 8, byte 0 of a word, so every queued word has byte 0 written and the read-modify-write path is never taken"
