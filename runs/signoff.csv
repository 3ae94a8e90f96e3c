name,figure,value
himalia_scl,bench_cam_stall_cycles,0
himalia_scl,bench_flag_latency_cycles,23
himalia_scl,cell_area_um2,563977
himalia_scl,core_area_um2,6.25714e+06
himalia_scl,die_area_um2,6.36558e+06
himalia_scl,excepted_endpoints,362
himalia_scl,exceptions,16
himalia_scl,hold_slack_ns,0.050648
himalia_scl,max_delays_ns,12
himalia_scl,period_ns,12
himalia_scl,power_mw,123.953
himalia_scl,setup_slack_ns,0.615031
himalia_scl,synth_cells,30761
himalia_scl,timed_endpoints,55514
himalia_scl,wire_length_um,2.92623e+06
himalia_scl_1_2,bench_cam_stall_cycles,0
himalia_scl_1_2,bench_flag_latency_cycles,23
himalia_scl_1_2,cell_area_um2,572090
himalia_scl_1_2,core_area_um2,6.25714e+06
himalia_scl_1_2,die_area_um2,6.36558e+06
himalia_scl_1_2,excepted_endpoints,362
himalia_scl_1_2,exceptions,16
himalia_scl_1_2,hold_slack_ns,0.050641
himalia_scl_1_2,max_delays_ns,12
himalia_scl_1_2,period_ns,12
himalia_scl_1_2,power_mw,124.358
himalia_scl_1_2,setup_slack_ns,0.539341
himalia_scl_1_2,synth_cells,31191
himalia_scl_1_2,timed_endpoints,55710
himalia_scl_1_2,wire_length_um,3.04572e+06
himalia_scl_base_lp,bench_cam_stall_cycles,0
himalia_scl_base_lp,bench_flag_latency_cycles,23
himalia_scl_base_lp,cell_area_um2,600345
himalia_scl_base_lp,core_area_um2,6.25714e+06
himalia_scl_base_lp,die_area_um2,6.36558e+06
himalia_scl_base_lp,excepted_endpoints,370
himalia_scl_base_lp,exceptions,16
himalia_scl_base_lp,hold_slack_ns,0.100496
himalia_scl_base_lp,max_delays_ns,12
himalia_scl_base_lp,period_ns,12
himalia_scl_base_lp,power_mw,91.5729
himalia_scl_base_lp,setup_slack_ns,1.11902
himalia_scl_base_lp,synth_cells,34796
himalia_scl_base_lp,timed_endpoints,56092
himalia_scl_base_lp,wire_length_um,3.12795e+06
himalia_scl_compact,bench_cam_stall_cycles,0
himalia_scl_compact,bench_flag_latency_cycles,23
himalia_scl_compact,cell_area_um2,583008
himalia_scl_compact,core_area_um2,4.65873e+06
himalia_scl_compact,die_area_um2,4.75236e+06
himalia_scl_compact,excepted_endpoints,366
himalia_scl_compact,exceptions,16
himalia_scl_compact,hold_slack_ns,0.05526
himalia_scl_compact,max_delays_ns,12
himalia_scl_compact,period_ns,12
himalia_scl_compact,power_mw,128.159
himalia_scl_compact,setup_slack_ns,0.757774
himalia_scl_compact,synth_cells,31180
himalia_scl_compact,timed_endpoints,55770
himalia_scl_compact,wire_length_um,3.43001e+06
himalia_scl_eco,bench_cam_stall_cycles,0
himalia_scl_eco,bench_flag_latency_cycles,23
himalia_scl_eco,cell_area_um2,572090
himalia_scl_eco,core_area_um2,6.25714e+06
himalia_scl_eco,die_area_um2,6.36558e+06
himalia_scl_eco,excepted_endpoints,362
himalia_scl_eco,exceptions,16
himalia_scl_eco,hold_slack_ns,0.050641
himalia_scl_eco,max_delays_ns,12
himalia_scl_eco,period_ns,12
himalia_scl_eco,power_mw,124.293
himalia_scl_eco,setup_slack_ns,0.539794
himalia_scl_eco,synth_cells,30865
himalia_scl_eco,timed_endpoints,55710
himalia_scl_eco,wire_length_um,3.04061e+06
himalia_scl_fast,bench_cam_stall_cycles,0
himalia_scl_fast,bench_flag_latency_cycles,23
himalia_scl_fast,cell_area_um2,597507
himalia_scl_fast,core_area_um2,4.65873e+06
himalia_scl_fast,die_area_um2,4.75236e+06
himalia_scl_fast,excepted_endpoints,9989
himalia_scl_fast,exceptions,17
himalia_scl_fast,hold_slack_ns,0.043598
himalia_scl_fast,max_delays_ns,10
himalia_scl_fast,period_ns,10
himalia_scl_fast,power_mw,143.39
himalia_scl_fast,setup_slack_ns,0.130242
himalia_scl_fast,synth_cells,33366
himalia_scl_fast,timed_endpoints,55194
himalia_scl_fast,wire_length_um,3.56751e+06
himalia_scl_fast_lp,bench_cam_stall_cycles,0
himalia_scl_fast_lp,bench_flag_latency_cycles,23
himalia_scl_fast_lp,cell_area_um2,591602
himalia_scl_fast_lp,core_area_um2,4.65873e+06
himalia_scl_fast_lp,die_area_um2,4.75236e+06
himalia_scl_fast_lp,excepted_endpoints,9985
himalia_scl_fast_lp,exceptions,17
himalia_scl_fast_lp,hold_slack_ns,0.012325
himalia_scl_fast_lp,max_delays_ns,10
himalia_scl_fast_lp,period_ns,10
himalia_scl_fast_lp,power_mw,100.101
himalia_scl_fast_lp,setup_slack_ns,0.148394
himalia_scl_fast_lp,synth_cells,33547
himalia_scl_fast_lp,timed_endpoints,55204
himalia_scl_fast_lp,wire_length_um,3.50255e+06
