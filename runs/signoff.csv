name,figure,value
are,bench_cycles_per_allreduce,64
are,bench_latency_cycles,21
are,cell_area_um2,12097.8
are,core_area_um2,41662.9
are,die_area_um2,44096.5
are,excepted_endpoints,792
are,exceptions,12
are,hold_slack_ns,0.011807
are,max_delays_ns,0.941
are,period_ns,0.941
are,power_mw,99.1477
are,setup_slack_ns,0.038537
are,synth_cells,65693
are,timed_endpoints,74732
are,wire_length_um,743535
