name,figure,value
polecat_mtp,bench_event_interval_cycles,25
polecat_mtp,bench_latency_cycles,72
polecat_mtp,bench_traffic_end_ns,7199
polecat_mtp,bench_traffic_start_ns,5715
polecat_mtp,cell_area_um2,3687.53
polecat_mtp,core_area_um2,81245.2
polecat_mtp,die_area_um2,128795
polecat_mtp,excepted_endpoints,1064
polecat_mtp,exceptions,19
polecat_mtp,hold_slack_ns,0.015325
polecat_mtp,max_delays_ns,10.926
polecat_mtp,period_ns,0.926
polecat_mtp,power_mw,92.9952
polecat_mtp,setup_slack_ns,0.072569
polecat_mtp,synth_cells,16355
polecat_mtp,timed_endpoints,21182
polecat_mtp,wire_length_um,451684
polecat_tile,bench_event_interval_cycles,25
polecat_tile,bench_latency_cycles,72
polecat_tile,bench_traffic_end_ns,7199
polecat_tile,bench_traffic_start_ns,5715
polecat_tile,cell_area_um2,5820.34
polecat_tile,core_area_um2,8536.12
polecat_tile,die_area_um2,8948.56
polecat_tile,excepted_endpoints,0
polecat_tile,exceptions,3
polecat_tile,hold_slack_ns,0.010369
polecat_tile,period_ns,0.926
polecat_tile,power_mw,10.5338
polecat_tile,setup_slack_ns,0.029476
polecat_tile,synth_cells,31484
polecat_tile,timed_endpoints,28290
polecat_tile,wire_length_um,168443
