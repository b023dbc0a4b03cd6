name,figure,value
delphinium_cdr,bench_bist_cycles,3945
delphinium_cdr,bench_cycles,21332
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
delphinium_cdr,power_mw,85.4153
delphinium_cdr,setup_slack_ns,0.057854
delphinium_cdr,synth_cells,44234
delphinium_cdr,timed_endpoints,94416
delphinium_cdr,wire_length_um,411986
delphinium_cdr_1200,bench_bist_cycles,3933
delphinium_cdr_1200,bench_cycles,23713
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
delphinium_cdr_1200,power_mw,95.5574
delphinium_cdr_1200,setup_slack_ns,0.030581
delphinium_cdr_1200,synth_cells,44654
delphinium_cdr_1200,timed_endpoints,94408
delphinium_cdr_1200,wire_length_um,424275
delphinium_cdr_1200_eco1,bench_bist_cycles,3933
delphinium_cdr_1200_eco1,bench_cycles,23713
delphinium_cdr_1200_eco1,bench_lock_rms_error,5.299
delphinium_cdr_1200_eco1,bench_settled_fraction,0.886896
delphinium_cdr_1200_eco1,bench_symbols_per_lane_cycle,1
delphinium_cdr_1200_eco1,cell_area_um2,7656.75
delphinium_cdr_1200_eco1,core_area_um2,20320.7
delphinium_cdr_1200_eco1,die_area_um2,21100.5
delphinium_cdr_1200_eco1,excepted_endpoints,758
delphinium_cdr_1200_eco1,exceptions,24
delphinium_cdr_1200_eco1,hold_slack_ns,0.005253
delphinium_cdr_1200_eco1,max_delays_ns,23.3333
delphinium_cdr_1200_eco1,multicycles,3
delphinium_cdr_1200_eco1,period_ns,0.8333
delphinium_cdr_1200_eco1,power_mw,95.5597
delphinium_cdr_1200_eco1,setup_slack_ns,0.030806
delphinium_cdr_1200_eco1,synth_cells,44605
delphinium_cdr_1200_eco1,timed_endpoints,94384
delphinium_cdr_1200_eco1,wire_length_um,424704
delphinium_cdr_compact,bench_bist_cycles,3945
delphinium_cdr_compact,bench_cycles,21332
delphinium_cdr_compact,bench_lock_rms_error,5.299
delphinium_cdr_compact,bench_settled_fraction,0.885649
delphinium_cdr_compact,bench_symbols_per_lane_cycle,1
delphinium_cdr_compact,cell_area_um2,7650.2
delphinium_cdr_compact,core_area_um2,15557.4
delphinium_cdr_compact,die_area_um2,16241
delphinium_cdr_compact,excepted_endpoints,776
delphinium_cdr_compact,exceptions,24
delphinium_cdr_compact,hold_slack_ns,0.003636
delphinium_cdr_compact,max_delays_ns,23.4375
delphinium_cdr_compact,multicycles,3
delphinium_cdr_compact,period_ns,0.9375
delphinium_cdr_compact,power_mw,85.2862
delphinium_cdr_compact,setup_slack_ns,0.045275
delphinium_cdr_compact,synth_cells,44116
delphinium_cdr_compact,timed_endpoints,94388
delphinium_cdr_compact,wire_length_um,370429
delphinium_cdr_eco1,bench_bist_cycles,3945
delphinium_cdr_eco1,bench_cycles,21332
delphinium_cdr_eco1,bench_lock_rms_error,5.299
delphinium_cdr_eco1,bench_settled_fraction,0.885649
delphinium_cdr_eco1,bench_symbols_per_lane_cycle,1
delphinium_cdr_eco1,cell_area_um2,7655.01
delphinium_cdr_eco1,core_area_um2,20320.7
delphinium_cdr_eco1,die_area_um2,21100.5
delphinium_cdr_eco1,excepted_endpoints,776
delphinium_cdr_eco1,exceptions,24
delphinium_cdr_eco1,hold_slack_ns,0.005437
delphinium_cdr_eco1,max_delays_ns,23.4375
delphinium_cdr_eco1,multicycles,3
delphinium_cdr_eco1,period_ns,0.9375
delphinium_cdr_eco1,power_mw,85.4176
delphinium_cdr_eco1,setup_slack_ns,0.057904
delphinium_cdr_eco1,synth_cells,44116
delphinium_cdr_eco1,timed_endpoints,94392
delphinium_cdr_eco1,wire_length_um,412514
delphinium_cdr_lowpower,bench_bist_cycles,3945
delphinium_cdr_lowpower,bench_cycles,21332
delphinium_cdr_lowpower,bench_lock_rms_error,5.299
delphinium_cdr_lowpower,bench_settled_fraction,0.885649
delphinium_cdr_lowpower,bench_symbols_per_lane_cycle,1
delphinium_cdr_lowpower,cell_area_um2,7892.26
delphinium_cdr_lowpower,core_area_um2,15557.4
delphinium_cdr_lowpower,die_area_um2,16241
delphinium_cdr_lowpower,excepted_endpoints,794
delphinium_cdr_lowpower,exceptions,24
delphinium_cdr_lowpower,hold_slack_ns,0.005087
delphinium_cdr_lowpower,max_delays_ns,23.4375
delphinium_cdr_lowpower,multicycles,3
delphinium_cdr_lowpower,period_ns,0.9375
delphinium_cdr_lowpower,power_mw,26.6066
delphinium_cdr_lowpower,setup_slack_ns,0.072723
delphinium_cdr_lowpower,synth_cells,44384
delphinium_cdr_lowpower,timed_endpoints,93404
delphinium_cdr_lowpower,wire_length_um,388700
