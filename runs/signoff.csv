name,figure,value
are,bench_cycles_per_allreduce,64
are,bench_cycles_per_allreduce_random,64
are,bench_latency_cycles,21
are,cell_area_um2,11159.5
are,core_area_um2,41662.9
are,die_area_um2,44096.5
are,excepted_endpoints,792
are,exceptions,12
are,hold_slack_ns,0.010818
are,max_delays_ns,0.941
are,period_ns,0.941
are,power_mw,98.1639
are,setup_slack_ns,0.037459
are,synth_cells,63247
are,timed_endpoints,66148
are,wire_length_um,712871
