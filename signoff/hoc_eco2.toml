include = ["signoff/hoc.limits.toml", "signoff/hoc_eco2_block.toml"]
name = "hoc-eco2"
design = "build/eco2/src/design.json"

# the ECO's layout and the base it starts from, which a dry run gives with -D eco=FOLDER -D base=FOLDER
[vars]
eco = "build/eco2/layout"
base = "build/hoc"

[files]
synth = "build/eco2/synth/hoc.v"
def = "$eco/final/hoc.def"
gds = "$eco/final/hoc.gds"

# ECO 2 changes wires and vias of M1 to M4 alone on the routed database of release 1.4 (runs, ECO 2
# prediction)
[frozen]
start = "$base/final/hoc.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a change in metal only: every cell of the base stays, and only M1 to M4 and V1 to V3 may change"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "677.965" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_PERIOD_PS = "677.965" }

# goals of release 1.4 at 1.475 GHz (specification, Spare cells and revision field)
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

# goals of the ECO: no cell added, removed, moved or resized, and no more nets routed again than the dry run
# of its script gave (runs, ECO 2 prediction)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 63
