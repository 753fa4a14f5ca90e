name,figure,value
hoc,bench_latency_cycles,6
hoc,bench_tile_cycles,40216
hoc,cell_area_um2,13851.5
hoc,core_area_um2,34292.2
hoc,die_area_um2,35943.8
hoc,excepted_endpoints,8
hoc,exceptions,10
hoc,hold_slack_ns,0.00594
hoc,max_delays_ns,2.0339
hoc,period_ns,0.677965
hoc,power_mw,83.2106
hoc,setup_slack_ns,0.007362
hoc,synth_cells,69071
hoc,timed_endpoints,89328
hoc,wire_length_um,533508
hoc-eco1,bench_latency_cycles,6
hoc-eco1,bench_tile_cycles,40216
hoc-eco1,cell_area_um2,13852.4
hoc-eco1,core_area_um2,34292.2
hoc-eco1,die_area_um2,35943.8
hoc-eco1,excepted_endpoints,8
hoc-eco1,exceptions,10
hoc-eco1,hold_slack_ns,0.00594
hoc-eco1,max_delays_ns,2.0339
hoc-eco1,period_ns,0.677965
hoc-eco1,power_mw,83.2107
hoc-eco1,setup_slack_ns,0.007362
hoc-eco1,synth_cells,68467
hoc-eco1,timed_endpoints,89328
hoc-eco1,wire_length_um,533572
