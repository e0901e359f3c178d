name,figure,value
tse_tile,bench_burst_end_ns,38744
tse_tile,bench_burst_start_ns,13850
tse_tile,bench_cycles,58023
tse_tile,bench_idle_end_ns,24725
tse_tile,bench_idle_start_ns,16664
tse_tile,bench_latency_cycles,6
tse_tile,bench_samples_per_cycle,16
tse_tile,cell_area_um2,3655.95
tse_tile,core_area_um2,5454.09
tse_tile,die_area_um2,5777.88
tse_tile,excepted_endpoints,0
tse_tile,exceptions,1
tse_tile,hold_slack_ns,0.008902
tse_tile,period_ns,0.667735
tse_tile,power_mw,5.57024
tse_tile,setup_slack_ns,0.035404
tse_tile,synth_cells,21730
tse_tile,timed_endpoints,25575
tse_tile,wire_length_um,114370
tse_top,bench_burst_end_ns,38744
tse_top,bench_burst_start_ns,13850
tse_top,bench_cycles,58023
tse_top,bench_idle_end_ns,24725
tse_top,bench_idle_start_ns,16664
tse_top,bench_latency_cycles,6
tse_top,bench_samples_per_cycle,16
tse_top,cell_area_um2,3385.8
tse_top,core_area_um2,86052.3
tse_top,die_area_um2,89499.3
tse_top,excepted_endpoints,8434
tse_top,exceptions,21
tse_top,hold_slack_ns,0.003785
tse_top,max_delays_ns,12.5855
tse_top,period_ns,0.667735
tse_top,power_mw,61.5009
tse_top,setup_slack_ns,0.038775
tse_top,synth_cells,15525
tse_top,timed_endpoints,35319
tse_top,wire_length_um,167448
tse_top_two_row,bench_burst_end_ns,38744
tse_top_two_row,bench_burst_start_ns,13850
tse_top_two_row,bench_cycles,58023
tse_top_two_row,bench_idle_end_ns,24725
tse_top_two_row,bench_idle_start_ns,16664
tse_top_two_row,bench_latency_cycles,6
tse_top_two_row,bench_samples_per_cycle,16
tse_top_two_row,cell_area_um2,3207.92
tse_top_two_row,core_area_um2,69577.6
tse_top_two_row,die_area_um2,71928.2
tse_top_two_row,excepted_endpoints,8434
tse_top_two_row,exceptions,21
tse_top_two_row,hold_slack_ns,0.008797
tse_top_two_row,max_delays_ns,12.5855
tse_top_two_row,period_ns,0.667735
tse_top_two_row,power_mw,61.5854
tse_top_two_row,setup_slack_ns,0.021435
tse_top_two_row,synth_cells,15525
tse_top_two_row,timed_endpoints,35319
tse_top_two_row,wire_length_um,166957
