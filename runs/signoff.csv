name,figure,value
foe_port,bench_cycles_per_acquisition,256
foe_port,bench_full_from_ns,1781
foe_port,bench_full_to_ns,5190.03
foe_port,bench_idle_from_ns,5483.51
foe_port,bench_idle_to_ns,7302.14
foe_port,bench_load_latency_cycles,48
foe_port,cell_area_um2,4014.12
foe_port,core_area_um2,6369.01
foe_port,die_area_um2,6719.63
foe_port,excepted_endpoints,0
foe_port,exceptions,3
foe_port,hold_slack_ns,0.000852
foe_port,period_ns,0.888
foe_port,power_mw,22.5733
foe_port,setup_slack_ns,0.0002
foe_port,synth_cells,24549
foe_port,timed_endpoints,14168
foe_port,wire_length_um,121436
foe_top,bench_cycles_per_acquisition,256
foe_top,bench_full_from_ns,1781
foe_top,bench_full_to_ns,5190.03
foe_top,bench_idle_from_ns,5483.51
foe_top,bench_idle_to_ns,7302.14
foe_top,bench_load_latency_cycles,48
foe_top,cell_area_um2,8889.53
foe_top,core_area_um2,71238.5
foe_top,die_area_um2,71555.1
foe_top,excepted_endpoints,294
foe_top,exceptions,11
foe_top,hold_slack_ns,0.005799
foe_top,max_delays_ns,3.448
foe_top,period_ns,0.888
foe_top,power_mw,193.423
foe_top,setup_slack_ns,0.005462
foe_top,synth_cells,53553
foe_top,timed_endpoints,52019
foe_top,wire_length_um,482115
