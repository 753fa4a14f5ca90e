include = ["signoff/hoc.limits.toml", "signoff/hoc_block.toml"]
design = "build/src/design.json"

# the layout's build folder, which a trial gives with -D build=FOLDER
[vars]
build = "build/hoc"

[files]
synth = "$build/synth/hoc.v"
def = "$build/final/hoc.def"
gds = "$build/final/hoc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "677.965" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_PERIOD_PS = "677.965" }

# goals of release 1.3 at 1.475 GHz (specification, Speed grade at 1.6 GHz)
[[goal]]
figure = "power_mw"
max = 90

[[goal]]
figure = "cell_area_um2"
max = 14545

# the display pipe budgets the latency as fixed
[[goal]]
figure = "bench_latency_cycles"
min = 6
max = 6
