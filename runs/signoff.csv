name,figure,value
delphinium_cdr,bench_bist_cycles,3945
delphinium_cdr,bench_cycles,21332
delphinium_cdr,bench_full_rate_from_ns,17810.3
delphinium_cdr,bench_full_rate_to_ns,19659.1
delphinium_cdr,bench_lock_rms_error,5.299
delphinium_cdr,bench_settled_fraction,0.885649
delphinium_cdr,bench_symbols_per_lane_cycle,1
delphinium_cdr,cell_area_um2,7651.34
delphinium_cdr,core_area_um2,20320.7
delphinium_cdr,die_area_um2,21100.5
delphinium_cdr,excepted_endpoints,776
delphinium_cdr,exceptions,24
delphinium_cdr,hold_slack_ns,0.005457
delphinium_cdr,max_delays_ns,23.4375
delphinium_cdr,multicycles,3
delphinium_cdr,period_ns,0.9375
delphinium_cdr,power_mw,100.568
delphinium_cdr,setup_slack_ns,0.057854
delphinium_cdr,synth_cells,44234
delphinium_cdr,timed_endpoints,94416
delphinium_cdr,wire_length_um,411986
delphinium_cdr_1200,bench_bist_cycles,3933
delphinium_cdr_1200,bench_cycles,23713
delphinium_cdr_1200,bench_full_rate_from_ns,17782.1
delphinium_cdr_1200,bench_full_rate_to_ns,19420.1
delphinium_cdr_1200,bench_lock_rms_error,5.299
delphinium_cdr_1200,bench_settled_fraction,0.886896
delphinium_cdr_1200,bench_symbols_per_lane_cycle,1
delphinium_cdr_1200,cell_area_um2,7653.07
delphinium_cdr_1200,core_area_um2,20320.7
delphinium_cdr_1200,die_area_um2,21100.5
delphinium_cdr_1200,excepted_endpoints,758
delphinium_cdr_1200,exceptions,24
delphinium_cdr_1200,hold_slack_ns,0.005134
delphinium_cdr_1200,max_delays_ns,23.3333
delphinium_cdr_1200,multicycles,3
delphinium_cdr_1200,period_ns,0.8333
delphinium_cdr_1200,power_mw,112.897
delphinium_cdr_1200,setup_slack_ns,0.030581
delphinium_cdr_1200,synth_cells,44654
delphinium_cdr_1200,timed_endpoints,94408
delphinium_cdr_1200,wire_length_um,424275
delphinium_cdr_1200_eco1,bench_bist_cycles,3933
delphinium_cdr_1200_eco1,bench_cycles,25449
delphinium_cdr_1200_eco1,bench_full_rate_from_ns,19208.3
delphinium_cdr_1200_eco1,bench_full_rate_to_ns,20837.9
delphinium_cdr_1200_eco1,bench_lock_rms_error,5.299
delphinium_cdr_1200_eco1,bench_settled_fraction,0.888363
delphinium_cdr_1200_eco1,bench_symbols_per_lane_cycle,1
delphinium_cdr_1200_eco1,cell_area_um2,7790.53
delphinium_cdr_1200_eco1,core_area_um2,20320.7
delphinium_cdr_1200_eco1,die_area_um2,21100.5
delphinium_cdr_1200_eco1,excepted_endpoints,818
delphinium_cdr_1200_eco1,exceptions,25
delphinium_cdr_1200_eco1,hold_slack_ns,0.004473
delphinium_cdr_1200_eco1,max_delays_ns,23.3333
delphinium_cdr_1200_eco1,multicycles,3
delphinium_cdr_1200_eco1,period_ns,0.8333
delphinium_cdr_1200_eco1,power_mw,113.412
delphinium_cdr_1200_eco1,setup_slack_ns,0.02365
delphinium_cdr_1200_eco1,synth_cells,45330
delphinium_cdr_1200_eco1,timed_endpoints,95716
delphinium_cdr_1200_eco1,wire_length_um,425378
delphinium_cdr_compact,bench_bist_cycles,3945
delphinium_cdr_compact,bench_cycles,24253
delphinium_cdr_compact,bench_full_rate_from_ns,20507
delphinium_cdr_compact,bench_full_rate_to_ns,22349.3
delphinium_cdr_compact,bench_lock_rms_error,5.299
delphinium_cdr_compact,bench_settled_fraction,0.886896
delphinium_cdr_compact,bench_symbols_per_lane_cycle,1
delphinium_cdr_compact,cell_area_um2,7740.67
delphinium_cdr_compact,core_area_um2,15557.4
delphinium_cdr_compact,die_area_um2,16241
delphinium_cdr_compact,excepted_endpoints,836
delphinium_cdr_compact,exceptions,25
delphinium_cdr_compact,hold_slack_ns,0.003814
delphinium_cdr_compact,max_delays_ns,23.4375
delphinium_cdr_compact,multicycles,3
delphinium_cdr_compact,period_ns,0.9375
delphinium_cdr_compact,power_mw,100.875
delphinium_cdr_compact,setup_slack_ns,0.048941
delphinium_cdr_compact,synth_cells,44696
delphinium_cdr_compact,timed_endpoints,95724
delphinium_cdr_compact,wire_length_um,389024
delphinium_cdr_eco1,bench_bist_cycles,3945
delphinium_cdr_eco1,bench_cycles,24253
delphinium_cdr_eco1,bench_full_rate_from_ns,20507
delphinium_cdr_eco1,bench_full_rate_to_ns,22349.3
delphinium_cdr_eco1,bench_lock_rms_error,5.299
delphinium_cdr_eco1,bench_settled_fraction,0.886896
delphinium_cdr_eco1,bench_symbols_per_lane_cycle,1
delphinium_cdr_eco1,cell_area_um2,7754.39
delphinium_cdr_eco1,core_area_um2,20320.7
delphinium_cdr_eco1,die_area_um2,21100.5
delphinium_cdr_eco1,excepted_endpoints,824
delphinium_cdr_eco1,exceptions,25
delphinium_cdr_eco1,hold_slack_ns,0.003943
delphinium_cdr_eco1,max_delays_ns,23.4375
delphinium_cdr_eco1,multicycles,3
delphinium_cdr_eco1,period_ns,0.9375
delphinium_cdr_eco1,power_mw,100.852
delphinium_cdr_eco1,setup_slack_ns,0.070156
delphinium_cdr_eco1,synth_cells,44696
delphinium_cdr_eco1,timed_endpoints,95720
delphinium_cdr_eco1,wire_length_um,397708
delphinium_cdr_lowpower,bench_bist_cycles,3945
delphinium_cdr_lowpower,bench_cycles,24253
delphinium_cdr_lowpower,bench_full_rate_from_ns,20507
delphinium_cdr_lowpower,bench_full_rate_to_ns,22349.3
delphinium_cdr_lowpower,bench_lock_rms_error,5.299
delphinium_cdr_lowpower,bench_settled_fraction,0.886896
delphinium_cdr_lowpower,bench_symbols_per_lane_cycle,1
delphinium_cdr_lowpower,cell_area_um2,7973.2
delphinium_cdr_lowpower,core_area_um2,15557.4
delphinium_cdr_lowpower,die_area_um2,16241
delphinium_cdr_lowpower,excepted_endpoints,834
delphinium_cdr_lowpower,exceptions,25
delphinium_cdr_lowpower,hold_slack_ns,0.004201
delphinium_cdr_lowpower,max_delays_ns,23.4375
delphinium_cdr_lowpower,multicycles,3
delphinium_cdr_lowpower,period_ns,0.9375
delphinium_cdr_lowpower,power_mw,75.5071
delphinium_cdr_lowpower,setup_slack_ns,0.033471
delphinium_cdr_lowpower,synth_cells,44885
delphinium_cdr_lowpower,timed_endpoints,94730
delphinium_cdr_lowpower,wire_length_um,398792
