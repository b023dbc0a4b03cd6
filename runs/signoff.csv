name,figure,value
delphinium_cdr,bench_bist_cycles,3945
delphinium_cdr,bench_cycles,21332
delphinium_cdr,bench_lock_rms_error,5.299
delphinium_cdr,bench_settled_fraction,0.885649
delphinium_cdr,bench_symbols_per_lane_cycle,1
delphinium_cdr,cell_area_um2,7603.83
delphinium_cdr,core_area_um2,20320.7
delphinium_cdr,die_area_um2,21100.5
delphinium_cdr,excepted_endpoints,20132
delphinium_cdr,exceptions,22
delphinium_cdr,hold_slack_ns,0.005817
delphinium_cdr,max_delays_ns,23.4375
delphinium_cdr,period_ns,0.9375
delphinium_cdr,power_mw,85.3553
delphinium_cdr,setup_slack_ns,0.072787
delphinium_cdr,synth_cells,44234
delphinium_cdr,timed_endpoints,84350
delphinium_cdr,wire_length_um,408857
