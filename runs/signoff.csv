name,figure,value
comino_acq,bench_capture_cycles,480040
comino_acq,bench_dwell_cycles,16408
comino_acq,bench_idle_end_ns,5.30652e+06
comino_acq,bench_idle_start_ns,5.27318e+06
comino_acq,bench_search_end_ns,5.27285e+06
comino_acq,bench_search_start_ns,4.04219e+06
comino_acq,bench_taps,26
comino_acq,cell_area_um2,629802
comino_acq,core_area_um2,3.23338e+06
comino_acq,die_area_um2,3.31273e+06
comino_acq,dwell_overhead_cycles,16382
comino_acq,excepted_endpoints,224
comino_acq,exceptions,43
comino_acq,hold_slack_ns,0.081149
comino_acq,max_delays_ns,8.333
comino_acq,period_ns,8.333
comino_acq,power_mw,31.3759
comino_acq,setup_slack_ns,1.08112
comino_acq,synth_cells,27630
comino_acq,timed_endpoints,54931
comino_acq,wire_length_um,1.96237e+06
comino_acq_eco1,bench_capture_cycles,480040
comino_acq_eco1,bench_dwell_cycles,16408
comino_acq_eco1,bench_idle_end_ns,5.30652e+06
comino_acq_eco1,bench_idle_start_ns,5.27318e+06
comino_acq_eco1,bench_search_end_ns,5.27285e+06
comino_acq_eco1,bench_search_start_ns,4.04219e+06
comino_acq_eco1,bench_taps,26
comino_acq_eco1,cell_area_um2,630018
comino_acq_eco1,core_area_um2,3.23338e+06
comino_acq_eco1,die_area_um2,3.31273e+06
comino_acq_eco1,dwell_overhead_cycles,16382
comino_acq_eco1,excepted_endpoints,224
comino_acq_eco1,exceptions,43
comino_acq_eco1,hold_slack_ns,0.081149
comino_acq_eco1,max_delays_ns,8.333
comino_acq_eco1,period_ns,8.333
comino_acq_eco1,power_mw,31.398
comino_acq_eco1,setup_slack_ns,1.08112
comino_acq_eco1,synth_cells,27644
comino_acq_eco1,timed_endpoints,54940
comino_acq_eco1,wire_length_um,1.96575e+06
comino_acq_r2,bench_capture_cycles,480040
comino_acq_r2,bench_dwell_cycles,16414
comino_acq_r2,bench_idle_end_ns,5.30697e+06
comino_acq_r2,bench_idle_start_ns,5.27363e+06
comino_acq_r2,bench_search_end_ns,5.2733e+06
comino_acq_r2,bench_search_start_ns,4.04219e+06
comino_acq_r2,bench_taps,32
comino_acq_r2,cell_area_um2,686110
comino_acq_r2,core_area_um2,3.23338e+06
comino_acq_r2,die_area_um2,3.31273e+06
comino_acq_r2,dwell_overhead_cycles,16382
comino_acq_r2,excepted_endpoints,224
comino_acq_r2,exceptions,43
comino_acq_r2,hold_slack_ns,0.090085
comino_acq_r2,max_delays_ns,8.333
comino_acq_r2,period_ns,8.333
comino_acq_r2,power_mw,33.9332
comino_acq_r2,setup_slack_ns,1.04226
comino_acq_r2,synth_cells,31083
comino_acq_r2,timed_endpoints,59740
comino_acq_r2,wire_length_um,2.10748e+06
comino_acq_r21,bench_capture_cycles,480044
comino_acq_r21,bench_dwell_cycles,16414
comino_acq_r21,bench_idle_end_ns,5.30703e+06
comino_acq_r21,bench_idle_start_ns,5.27369e+06
comino_acq_r21,bench_search_end_ns,5.27336e+06
comino_acq_r21,bench_search_start_ns,4.04225e+06
comino_acq_r21,bench_taps,32
comino_acq_r21,cell_area_um2,699311
comino_acq_r21,core_area_um2,3.23338e+06
comino_acq_r21,die_area_um2,3.31273e+06
comino_acq_r21,dwell_overhead_cycles,16382
comino_acq_r21,excepted_endpoints,224
comino_acq_r21,exceptions,43
comino_acq_r21,hold_slack_ns,0.090078
comino_acq_r21,max_delays_ns,8.333
comino_acq_r21,period_ns,8.333
comino_acq_r21,power_mw,33.9371
comino_acq_r21,setup_slack_ns,1.04232
comino_acq_r21,synth_cells,30853
comino_acq_r21,timed_endpoints,59740
comino_acq_r21,wire_length_um,2.11912e+06
comino_acq_r21_metal,bench_capture_cycles,480044
comino_acq_r21_metal,bench_dwell_cycles,16414
comino_acq_r21_metal,bench_idle_end_ns,5.30703e+06
comino_acq_r21_metal,bench_idle_start_ns,5.27369e+06
comino_acq_r21_metal,bench_search_end_ns,5.27336e+06
comino_acq_r21_metal,bench_search_start_ns,4.04225e+06
comino_acq_r21_metal,bench_taps,32
comino_acq_r21_metal,cell_area_um2,699311
comino_acq_r21_metal,core_area_um2,3.23338e+06
comino_acq_r21_metal,die_area_um2,3.31273e+06
comino_acq_r21_metal,dwell_overhead_cycles,16382
comino_acq_r21_metal,excepted_endpoints,224
comino_acq_r21_metal,exceptions,43
comino_acq_r21_metal,hold_slack_ns,0.090065
comino_acq_r21_metal,max_delays_ns,8.333
comino_acq_r21_metal,period_ns,8.333
comino_acq_r21_metal,power_mw,33.9535
comino_acq_r21_metal,setup_slack_ns,1.04232
comino_acq_r21_metal,synth_cells,30902
comino_acq_r21_metal,timed_endpoints,59746
comino_acq_r21_metal,wire_length_um,2.11967e+06
comino_acq_r22,bench_capture_cycles,480044
comino_acq_r22,bench_dwell_cycles,16414
comino_acq_r22,bench_idle_end_ns,5.30703e+06
comino_acq_r22,bench_idle_start_ns,5.27369e+06
comino_acq_r22,bench_search_end_ns,5.27336e+06
comino_acq_r22,bench_search_start_ns,4.04225e+06
comino_acq_r22,bench_taps,32
comino_acq_r22,cell_area_um2,699311
comino_acq_r22,core_area_um2,3.23338e+06
comino_acq_r22,die_area_um2,3.31273e+06
comino_acq_r22,dwell_overhead_cycles,16382
comino_acq_r22,excepted_endpoints,224
comino_acq_r22,exceptions,43
comino_acq_r22,hold_slack_ns,0.089262
comino_acq_r22,max_delays_ns,8.333
comino_acq_r22,period_ns,8.333
comino_acq_r22,power_mw,33.9383
comino_acq_r22,setup_slack_ns,1.04232
comino_acq_r22,synth_cells,30849
comino_acq_r22,timed_endpoints,59740
comino_acq_r22,wire_length_um,2.12055e+06
