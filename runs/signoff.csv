name,figure,value
hmb_engine,bench_fill_lines_per_kcycle,125
hmb_engine,bench_read_hit_latency_cycles,6
hmb_engine,bench_read_hits_per_kcycle,1000
hmb_engine,bench_write_hits_per_kcycle,500
hmb_engine,bench_writeback_lines_per_kcycle,125
hmb_engine,cell_area_um2,8230.48
hmb_engine,core_area_um2,70056.9
hmb_engine,die_area_um2,71236.7
hmb_engine,excepted_endpoints,10
hmb_engine,exceptions,7
hmb_engine,hold_slack_ns,0.008615
hmb_engine,max_delays_ns,0.5
hmb_engine,period_ns,1
hmb_engine,power_mw,78.9373
hmb_engine,setup_slack_ns,0.012701
hmb_engine,synth_cells,51247
hmb_engine,timed_endpoints,36479
hmb_engine,wire_length_um,672327
hmb_engine_b1,bench_fill_lines_per_kcycle,125
hmb_engine_b1,bench_read_hit_latency_cycles,6
hmb_engine_b1,bench_read_hits_per_kcycle,1000
hmb_engine_b1,bench_write_hits_per_kcycle,500
hmb_engine_b1,bench_writeback_lines_per_kcycle,125
hmb_engine_b1,cell_area_um2,8189.57
hmb_engine_b1,core_area_um2,70056.9
hmb_engine_b1,die_area_um2,71236.7
hmb_engine_b1,excepted_endpoints,8
hmb_engine_b1,exceptions,7
hmb_engine_b1,hold_slack_ns,0.005461
hmb_engine_b1,max_delays_ns,0.5
hmb_engine_b1,period_ns,1
hmb_engine_b1,power_mw,79.0733
hmb_engine_b1,setup_slack_ns,0.003868
hmb_engine_b1,synth_cells,58239
hmb_engine_b1,timed_endpoints,36541
hmb_engine_b1,wire_length_um,688250
hmb_engine_eco1,bench_fill_lines_per_kcycle,125
hmb_engine_eco1,bench_read_hit_latency_cycles,6
hmb_engine_eco1,bench_read_hits_per_kcycle,1000
hmb_engine_eco1,bench_write_hits_per_kcycle,500
hmb_engine_eco1,bench_writeback_lines_per_kcycle,125
hmb_engine_eco1,cell_area_um2,8171.14
hmb_engine_eco1,core_area_um2,70056.9
hmb_engine_eco1,die_area_um2,71236.7
hmb_engine_eco1,eco_cells,130
hmb_engine_eco1,excepted_endpoints,8
hmb_engine_eco1,exceptions,7
hmb_engine_eco1,hold_slack_ns,0.005458
hmb_engine_eco1,max_delays_ns,0.5
hmb_engine_eco1,period_ns,1
hmb_engine_eco1,power_mw,79.0522
hmb_engine_eco1,setup_slack_ns,0.003113
hmb_engine_eco1,synth_cells,58066
hmb_engine_eco1,timed_endpoints,36481
hmb_engine_eco1,wire_length_um,683575
hmb_engine_eco2,bench_fill_lines_per_kcycle,125
hmb_engine_eco2,bench_read_hit_latency_cycles,6
hmb_engine_eco2,bench_read_hits_per_kcycle,1000
hmb_engine_eco2,bench_write_hits_per_kcycle,500
hmb_engine_eco2,bench_writeback_lines_per_kcycle,125
hmb_engine_eco2,cell_area_um2,8189.57
hmb_engine_eco2,core_area_um2,70056.9
hmb_engine_eco2,die_area_um2,71236.7
hmb_engine_eco2,eco_cells,170
hmb_engine_eco2,excepted_endpoints,8
hmb_engine_eco2,exceptions,7
hmb_engine_eco2,hold_slack_ns,0.005459
hmb_engine_eco2,max_delays_ns,0.5
hmb_engine_eco2,period_ns,1
hmb_engine_eco2,power_mw,79.0812
hmb_engine_eco2,setup_slack_ns,0.003838
hmb_engine_eco2,synth_cells,58193
hmb_engine_eco2,timed_endpoints,36541
hmb_engine_eco2,wire_length_um,688075
