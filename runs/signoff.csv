name,figure,value
polecat_tile,bench_event_interval_cycles,25
polecat_tile,bench_latency_cycles,72
polecat_tile,bench_traffic_end_ns,7199
polecat_tile,bench_traffic_start_ns,5715
polecat_tile,cell_area_um2,5767.95
polecat_tile,core_area_um2,8536.12
polecat_tile,die_area_um2,8948.56
polecat_tile,excepted_endpoints,0
polecat_tile,exceptions,2
polecat_tile,hold_slack_ns,0.012505
polecat_tile,period_ns,0.926
polecat_tile,power_mw,12.4244
polecat_tile,setup_slack_ns,0.037509
polecat_tile,synth_cells,31339
polecat_tile,timed_endpoints,27876
polecat_tile,wire_length_um,154823
