name,figure,value
hmb_engine,bench_fill_lines_per_kcycle,125
hmb_engine,bench_read_hit_latency_cycles,6
hmb_engine,bench_read_hits_per_kcycle,1000
hmb_engine,bench_write_hits_per_kcycle,500
hmb_engine,bench_writeback_lines_per_kcycle,125
hmb_engine,cell_area_um2,8154.61
hmb_engine,core_area_um2,70056.9
hmb_engine,die_area_um2,71236.7
hmb_engine,excepted_endpoints,8
hmb_engine,exceptions,7
hmb_engine,hold_slack_ns,0.005464
hmb_engine,max_delays_ns,0.5
hmb_engine,period_ns,1
hmb_engine,power_mw,79.0178
hmb_engine,setup_slack_ns,0.006114
hmb_engine,synth_cells,50166
hmb_engine,timed_endpoints,36417
hmb_engine,wire_length_um,681257
