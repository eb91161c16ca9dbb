name,figure,value
rru,bench_fifo_peak,3
rru,bench_head_latency_cycles,11
rru,bench_lines_per_kcycle,1000
rru,bench_source_wait_responses,6
rru,bench_unordered_wait_responses,451
rru,cell_area_um2,9465.47
rru,core_area_um2,25580
rru,die_area_um2,26790.8
rru,excepted_endpoints,1504
rru,exceptions,14
rru,hold_slack_ns,0.007214
rru,max_delays_ns,0.9
rru,period_ns,0.941
rru,power_mw,119.518
rru,setup_slack_ns,0.010114
rru,synth_cells,48466
rru,timed_endpoints,55262
rru,wire_length_um,566691
rru-clocks,bench_fifo_peak,3
rru-clocks,bench_head_latency_cycles,11
rru-clocks,bench_lines_per_kcycle,1000
rru-clocks,bench_source_wait_responses,6
rru-clocks,bench_unordered_wait_responses,451
rru-clocks,cell_area_um2,9748.99
rru-clocks,core_area_um2,25580
rru-clocks,die_area_um2,26790.8
rru-clocks,excepted_endpoints,1504
rru-clocks,exceptions,14
rru-clocks,hold_slack_ns,0.002647
rru-clocks,max_delays_ns,0.9
rru-clocks,period_ns,0.941
rru-clocks,power_mw,120.013
rru-clocks,setup_slack_ns,0.005772
rru-clocks,synth_cells,49634
rru-clocks,timed_endpoints,55838
rru-clocks,wire_length_um,611090
rru-counters,bench_fifo_peak,3
rru-counters,bench_head_latency_cycles,11
rru-counters,bench_lines_per_kcycle,1000
rru-counters,bench_source_wait_responses,6
rru-counters,bench_unordered_wait_responses,451
rru-counters,cell_area_um2,9738.23
rru-counters,core_area_um2,25580
rru-counters,die_area_um2,26790.8
rru-counters,excepted_endpoints,1504
rru-counters,exceptions,14
rru-counters,hold_slack_ns,0.001231
rru-counters,max_delays_ns,0.9
rru-counters,period_ns,0.941
rru-counters,power_mw,119.962
rru-counters,setup_slack_ns,0.005564
rru-counters,synth_cells,49634
rru-counters,timed_endpoints,55838
rru-counters,wire_length_um,610902
