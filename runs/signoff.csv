name,figure,value
himalia_scl,bench_cam_stall_cycles,0
himalia_scl,bench_flag_latency_cycles,23
himalia_scl,cell_area_um2,557372
himalia_scl,core_area_um2,6.25808e+06
himalia_scl,die_area_um2,6.36653e+06
himalia_scl,excepted_endpoints,358
himalia_scl,exceptions,16
himalia_scl,hold_slack_ns,0.047651
himalia_scl,max_delays_ns,12
himalia_scl,period_ns,12
himalia_scl,power_mw,124.27
himalia_scl,setup_slack_ns,0.568923
himalia_scl,synth_cells,30507
himalia_scl,timed_endpoints,55790
himalia_scl,wire_length_um,2.97697e+06
