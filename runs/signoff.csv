name,figure,value
tse_tile,bench_burst_end_ns,40109
tse_tile,bench_burst_start_ns,15215
tse_tile,bench_cycles,60067
tse_tile,bench_idle_end_ns,26090
tse_tile,bench_idle_start_ns,18029
tse_tile,bench_latency_cycles,6
tse_tile,bench_samples_per_cycle,16
tse_tile,cell_area_um2,3655.95
tse_tile,core_area_um2,5454.09
tse_tile,die_area_um2,5777.88
tse_tile,excepted_endpoints,0
tse_tile,exceptions,1
tse_tile,hold_slack_ns,0.008902
tse_tile,period_ns,0.667735
tse_tile,power_mw,5.38183
tse_tile,setup_slack_ns,0.035404
tse_tile,synth_cells,21730
tse_tile,timed_endpoints,25575
tse_tile,wire_length_um,114370
tse_top,bench_burst_end_ns,40109
tse_top,bench_burst_start_ns,15215
tse_top,bench_cycles,60067
tse_top,bench_idle_end_ns,26090
tse_top,bench_idle_start_ns,18029
tse_top,bench_latency_cycles,6
tse_top,bench_samples_per_cycle,16
tse_top,cell_area_um2,3142.62
tse_top,core_area_um2,86052.3
tse_top,die_area_um2,89499.3
tse_top,excepted_endpoints,8436
tse_top,exceptions,21
tse_top,hold_slack_ns,0.003688
tse_top,max_delays_ns,12.5855
tse_top,period_ns,0.667735
tse_top,power_mw,59.8686
tse_top,setup_slack_ns,0.037999
tse_top,synth_cells,15480
tse_top,timed_endpoints,35326
tse_top,wire_length_um,169334
tse_top_two_row,bench_burst_end_ns,40109
tse_top_two_row,bench_burst_start_ns,15215
tse_top_two_row,bench_cycles,60067
tse_top_two_row,bench_idle_end_ns,26090
tse_top_two_row,bench_idle_start_ns,18029
tse_top_two_row,bench_latency_cycles,6
tse_top_two_row,bench_samples_per_cycle,16
tse_top_two_row,cell_area_um2,3278.98
tse_top_two_row,core_area_um2,69577.6
tse_top_two_row,die_area_um2,71928.2
tse_top_two_row,excepted_endpoints,8436
tse_top_two_row,exceptions,21
tse_top_two_row,hold_slack_ns,0.008657
tse_top_two_row,max_delays_ns,12.5855
tse_top_two_row,period_ns,0.667735
tse_top_two_row,power_mw,60.196
tse_top_two_row,setup_slack_ns,0.002333
tse_top_two_row,synth_cells,15480
tse_top_two_row,timed_endpoints,35326
tse_top_two_row,wire_length_um,177737
