name,figure,value
rru,bench_fifo_peak,3
rru,bench_head_latency_cycles,11
rru,bench_lines_per_kcycle,1000
rru,bench_source_wait_responses,6
rru,bench_unordered_wait_responses,451
rru,cell_area_um2,9461.34
rru,core_area_um2,25580
rru,die_area_um2,26790.8
rru,excepted_endpoints,1504
rru,exceptions,14
rru,hold_slack_ns,0.004971
rru,max_delays_ns,0.9
rru,period_ns,0.941
rru,power_mw,120.179
rru,setup_slack_ns,-0.020357
rru,synth_cells,49950
rru,timed_endpoints,54718
rru,wire_length_um,571321
