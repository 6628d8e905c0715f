name,figure,value
are,bench_cycles_per_allreduce,64
are,bench_cycles_per_allreduce_random,64
are,bench_latency_cycles,21
are,cell_area_um2,11306
are,core_area_um2,41662.9
are,die_area_um2,44096.5
are,excepted_endpoints,792
are,exceptions,11
are,hold_slack_ns,0.009691
are,max_delays_ns,0.941
are,period_ns,0.941
are,power_mw,98.3447
are,setup_slack_ns,0.026407
are,synth_cells,63352
are,timed_endpoints,82058
are,wire_length_um,704147
are_dense,bench_cycles_per_allreduce,64
are_dense,bench_cycles_per_allreduce_random,64
are_dense,bench_latency_cycles,21
are_dense,cell_area_um2,11171.7
are_dense,core_area_um2,34126.1
are_dense,die_area_um2,36192
are_dense,excepted_endpoints,792
are_dense,exceptions,11
are_dense,hold_slack_ns,0.010061
are_dense,max_delays_ns,0.941
are_dense,period_ns,0.941
are_dense,power_mw,97.0479
are_dense,setup_slack_ns,0.037331
are_dense,synth_cells,63352
are_dense,timed_endpoints,82058
are_dense,wire_length_um,613545
are_eco,bench_cycles_per_allreduce,64
are_eco,bench_cycles_per_allreduce_random,64
are_eco,bench_latency_cycles,21
are_eco,cell_area_um2,11306
are_eco,core_area_um2,41662.9
are_eco,die_area_um2,44096.5
are_eco,excepted_endpoints,792
are_eco,exceptions,11
are_eco,hold_slack_ns,0.009701
are_eco,max_delays_ns,0.941
are_eco,period_ns,0.941
are_eco,power_mw,98.3447
are_eco,setup_slack_ns,0.026406
are_eco,synth_cells,63301
are_eco,timed_endpoints,82058
are_eco,wire_length_um,704456
are_fast,bench_cycles_per_allreduce,64
are_fast,bench_cycles_per_allreduce_random,64
are_fast,bench_latency_cycles,21
are_fast,cell_area_um2,11313.3
are_fast,core_area_um2,41662.9
are_fast,die_area_um2,44096.5
are_fast,excepted_endpoints,792
are_fast,exceptions,11
are_fast,hold_slack_ns,0.009279
are_fast,max_delays_ns,0.842
are_fast,period_ns,0.842
are_fast,power_mw,109.737
are_fast,setup_slack_ns,0.021056
are_fast,synth_cells,63559
are_fast,timed_endpoints,82058
are_fast,wire_length_um,698845
