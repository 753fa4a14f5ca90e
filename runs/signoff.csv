name,figure,value
hoc,bench_latency_cycles,6
hoc,bench_tile_cycles,40216
hoc,cell_area_um2,13992.8
hoc,core_area_um2,34292.2
hoc,die_area_um2,35943.8
hoc,excepted_endpoints,8
hoc,exceptions,10
hoc,hold_slack_ns,0.002436
hoc,max_delays_ns,2.0339
hoc,period_ns,0.677965
hoc,power_mw,83.3159
hoc,setup_slack_ns,0.071935
hoc,synth_cells,70204
hoc,timed_endpoints,89328
hoc,wire_length_um,531020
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
hoc-eco2,bench_latency_cycles,6
hoc-eco2,bench_tile_cycles,40216
hoc-eco2,cell_area_um2,14085.5
hoc-eco2,core_area_um2,34292.2
hoc-eco2,die_area_um2,35943.8
hoc-eco2,excepted_endpoints,8
hoc-eco2,exceptions,10
hoc-eco2,hold_slack_ns,0.004862
hoc-eco2,max_delays_ns,2.0339
hoc-eco2,period_ns,0.677965
hoc-eco2,power_mw,82.1898
hoc-eco2,setup_slack_ns,0.0626
hoc-eco2,synth_cells,71950
hoc-eco2,timed_endpoints,89329
hoc-eco2,wire_length_um,544615
hoc-eco2-1600,bench_latency_cycles,6
hoc-eco2-1600,bench_tile_cycles,40216
hoc-eco2-1600,cell_area_um2,14085.5
hoc-eco2-1600,core_area_um2,34292.2
hoc-eco2-1600,die_area_um2,35943.8
hoc-eco2-1600,excepted_endpoints,8
hoc-eco2-1600,exceptions,10
hoc-eco2-1600,hold_slack_ns,0.004862
hoc-eco2-1600,max_delays_ns,1.875
hoc-eco2-1600,period_ns,0.625
hoc-eco2-1600,power_mw,88.9898
hoc-eco2-1600,setup_slack_ns,0.009635
hoc-eco2-1600,synth_cells,71950
hoc-eco2-1600,timed_endpoints,89329
hoc-eco2-1600,wire_length_um,544615
hoc_1600,bench_latency_cycles,6
hoc_1600,bench_tile_cycles,40216
hoc_1600,cell_area_um2,13992.8
hoc_1600,core_area_um2,34292.2
hoc_1600,die_area_um2,35943.8
hoc_1600,excepted_endpoints,8
hoc_1600,exceptions,10
hoc_1600,hold_slack_ns,0.002436
hoc_1600,max_delays_ns,1.875
hoc_1600,period_ns,0.625
hoc_1600,power_mw,90.2053
hoc_1600,setup_slack_ns,0.01897
hoc_1600,synth_cells,70204
hoc_1600,timed_endpoints,89328
hoc_1600,wire_length_um,531020
