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
delphinium_cdr_1200_eco1,bench_cycles,23746
delphinium_cdr_1200_eco1,bench_full_rate_from_ns,17810.5
delphinium_cdr_1200_eco1,bench_full_rate_to_ns,19448.5
delphinium_cdr_1200_eco1,bench_lock_rms_error,5.299
delphinium_cdr_1200_eco1,bench_settled_fraction,0.886896
delphinium_cdr_1200_eco1,bench_symbols_per_lane_cycle,1
delphinium_cdr_1200_eco1,cell_area_um2,7779.09
delphinium_cdr_1200_eco1,core_area_um2,20320.7
delphinium_cdr_1200_eco1,die_area_um2,21100.5
delphinium_cdr_1200_eco1,excepted_endpoints,6512
delphinium_cdr_1200_eco1,exceptions,25
delphinium_cdr_1200_eco1,hold_slack_ns,0.005783
delphinium_cdr_1200_eco1,max_delays_ns,23.3333
delphinium_cdr_1200_eco1,multicycles,3
delphinium_cdr_1200_eco1,period_ns,0.8333
delphinium_cdr_1200_eco1,power_mw,113.447
delphinium_cdr_1200_eco1,setup_slack_ns,0.031114
delphinium_cdr_1200_eco1,synth_cells,45276
delphinium_cdr_1200_eco1,timed_endpoints,95711
delphinium_cdr_1200_eco1,wire_length_um,424749
delphinium_cdr_compact,bench_bist_cycles,3945
delphinium_cdr_compact,bench_cycles,22094
delphinium_cdr_compact,bench_full_rate_from_ns,18519.4
delphinium_cdr_compact,bench_full_rate_to_ns,20361.6
delphinium_cdr_compact,bench_lock_rms_error,5.299
delphinium_cdr_compact,bench_settled_fraction,0.886896
delphinium_cdr_compact,bench_symbols_per_lane_cycle,1
delphinium_cdr_compact,cell_area_um2,7762.77
delphinium_cdr_compact,core_area_um2,15557.4
delphinium_cdr_compact,die_area_um2,16241
delphinium_cdr_compact,excepted_endpoints,6506
delphinium_cdr_compact,exceptions,25
delphinium_cdr_compact,hold_slack_ns,0.003923
delphinium_cdr_compact,max_delays_ns,23.4375
delphinium_cdr_compact,multicycles,3
delphinium_cdr_compact,period_ns,0.9375
delphinium_cdr_compact,power_mw,100.597
delphinium_cdr_compact,setup_slack_ns,0.011223
delphinium_cdr_compact,synth_cells,44874
delphinium_cdr_compact,timed_endpoints,95703
delphinium_cdr_compact,wire_length_um,372640
delphinium_cdr_eco1,bench_bist_cycles,3945
delphinium_cdr_eco1,bench_cycles,22094
delphinium_cdr_eco1,bench_full_rate_from_ns,18519.4
delphinium_cdr_eco1,bench_full_rate_to_ns,20361.6
delphinium_cdr_eco1,bench_lock_rms_error,5.299
delphinium_cdr_eco1,bench_settled_fraction,0.886896
delphinium_cdr_eco1,bench_symbols_per_lane_cycle,1
delphinium_cdr_eco1,cell_area_um2,7778.77
delphinium_cdr_eco1,core_area_um2,20320.7
delphinium_cdr_eco1,die_area_um2,21100.5
delphinium_cdr_eco1,excepted_endpoints,6566
delphinium_cdr_eco1,exceptions,25
delphinium_cdr_eco1,hold_slack_ns,0.004651
delphinium_cdr_eco1,max_delays_ns,23.4375
delphinium_cdr_eco1,multicycles,3
delphinium_cdr_eco1,period_ns,0.9375
delphinium_cdr_eco1,power_mw,100.798
delphinium_cdr_eco1,setup_slack_ns,0.071603
delphinium_cdr_eco1,synth_cells,44874
delphinium_cdr_eco1,timed_endpoints,95723
delphinium_cdr_eco1,wire_length_um,412697
delphinium_cdr_lowpower,bench_bist_cycles,3945
delphinium_cdr_lowpower,bench_cycles,22094
delphinium_cdr_lowpower,bench_full_rate_from_ns,18519.4
delphinium_cdr_lowpower,bench_full_rate_to_ns,20361.6
delphinium_cdr_lowpower,bench_lock_rms_error,5.299
delphinium_cdr_lowpower,bench_settled_fraction,0.886896
delphinium_cdr_lowpower,bench_symbols_per_lane_cycle,1
delphinium_cdr_lowpower,cell_area_um2,8064.21
delphinium_cdr_lowpower,core_area_um2,15557.4
delphinium_cdr_lowpower,die_area_um2,16241
delphinium_cdr_lowpower,excepted_endpoints,6566
delphinium_cdr_lowpower,exceptions,25
delphinium_cdr_lowpower,hold_slack_ns,0.003807
delphinium_cdr_lowpower,max_delays_ns,23.4375
delphinium_cdr_lowpower,multicycles,3
delphinium_cdr_lowpower,period_ns,0.9375
delphinium_cdr_lowpower,power_mw,75.6021
delphinium_cdr_lowpower,setup_slack_ns,0.051874
delphinium_cdr_lowpower,synth_cells,45347
delphinium_cdr_lowpower,timed_endpoints,94715
delphinium_cdr_lowpower,wire_length_um,410128
