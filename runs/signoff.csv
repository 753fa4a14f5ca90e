name,figure,value
hoc,bench_latency_cycles,6
hoc,bench_tile_cycles,40216
hoc,cell_area_um2,13980.9
hoc,core_area_um2,34292.2
hoc,die_area_um2,35943.8
hoc,excepted_endpoints,8
hoc,exceptions,10
hoc,hold_slack_ns,0.005453
hoc,max_delays_ns,2.0339
hoc,period_ns,0.677965
hoc,power_mw,146.55
hoc,setup_slack_ns,0.017505
hoc,synth_cells,68708
hoc,timed_endpoints,89298
hoc,wire_length_um,564274
