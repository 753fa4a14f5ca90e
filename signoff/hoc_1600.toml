include = ["signoff/hoc_1600.limits.toml", "signoff/hoc_block.toml"]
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
vars = { CLOCK_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_PERIOD_PS = "625" }

# the workload's activity at the grade's clock
[power]
workload = "test=workload,cases= +period_ns=0.625"

# goals of release 1.3 at 1.6 GHz (specification, Speed grade at 1.6 GHz)
[[goal]]
figure = "power_mw"
max = 97.6

[[goal]]
figure = "cell_area_um2"
max = 14545
