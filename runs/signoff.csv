name,figure,value
hcm,bench_candidates_per_event,16
hcm,bench_cycles_per_event,54
hcm,bench_latency_cycles,118
hcm,cell_area_um2,891665
hcm,core_area_um2,3.8043e+06
hcm,die_area_um2,3.87113e+06
hcm,excepted_endpoints,32234
hcm,exceptions,20
hcm,hold_slack_ns,0.057008
hcm,max_delays_ns,8.316
hcm,period_ns,8.316
hcm,power_mw,17.978
hcm,setup_slack_ns,0.920669
hcm,synth_cells,35186
hcm,timed_endpoints,60290
hcm,wire_length_um,3.25748e+06
hcm_eco,bench_candidates_per_event,16
hcm_eco,bench_cycles_per_event,54
hcm_eco,bench_latency_cycles,118
hcm_eco,cell_area_um2,891794
hcm_eco,core_area_um2,3.8043e+06
hcm_eco,die_area_um2,3.87113e+06
hcm_eco,eco_changed_cells_percent,0.0256235
hcm_eco,excepted_endpoints,32238
hcm_eco,exceptions,20
hcm_eco,hold_slack_ns,0.03701
hcm_eco,max_delays_ns,8.316
hcm_eco,period_ns,8.316
hcm_eco,power_mw,18.0025
hcm_eco,setup_slack_ns,1.00409
hcm_eco,synth_cells,35084
hcm_eco,timed_endpoints,60299
hcm_eco,wire_length_um,3.25751e+06
hcm_fix,bench_candidates_per_event,16
hcm_fix,bench_cycles_per_event,54
hcm_fix,bench_latency_cycles,118
hcm_fix,cell_area_um2,891665
hcm_fix,core_area_um2,3.8043e+06
hcm_fix,die_area_um2,3.87113e+06
hcm_fix,excepted_endpoints,32246
hcm_fix,exceptions,20
hcm_fix,fix_changed_cells,0
hcm_fix,hold_slack_ns,0.057118
hcm_fix,max_delays_ns,8.316
hcm_fix,period_ns,8.316
hcm_fix,power_mw,17.9813
hcm_fix,setup_slack_ns,0.92067
hcm_fix,synth_cells,35157
hcm_fix,timed_endpoints,60302
hcm_fix,wire_length_um,3.26052e+06
hcm_fix_eco,bench_candidates_per_event,16
hcm_fix_eco,bench_cycles_per_event,54
hcm_fix_eco,bench_latency_cycles,118
hcm_fix_eco,cell_area_um2,891794
hcm_fix_eco,core_area_um2,3.8043e+06
hcm_fix_eco,die_area_um2,3.87113e+06
hcm_fix_eco,eco_changed_cells_percent,0.0256235
hcm_fix_eco,excepted_endpoints,32250
hcm_fix_eco,exceptions,20
hcm_fix_eco,hold_slack_ns,0.037104
hcm_fix_eco,max_delays_ns,8.316
hcm_fix_eco,period_ns,8.316
hcm_fix_eco,power_mw,18.0057
hcm_fix_eco,setup_slack_ns,1.00409
hcm_fix_eco,synth_cells,35138
hcm_fix_eco,timed_endpoints,60311
hcm_fix_eco,wire_length_um,3.26055e+06
hcm_l3,bench_candidates_per_event,24
hcm_l3,bench_cycles_per_event,54
hcm_l3,bench_latency_cycles,139
hcm_l3,cell_area_um2,1.12896e+06
hcm_l3,core_area_um2,4.16e+06
hcm_l3,die_area_um2,4.22987e+06
hcm_l3,excepted_endpoints,32460
hcm_l3,exceptions,20
hcm_l3,hold_slack_ns,0.048788
hcm_l3,max_delays_ns,8.316
hcm_l3,period_ns,8.316
hcm_l3,power_mw,26.4967
hcm_l3,setup_slack_ns,1.07095
hcm_l3,synth_cells,45131
hcm_l3,timed_endpoints,70110
hcm_l3,wire_length_um,3.94088e+06
hcm_sp,bench_candidates_per_event,24
hcm_sp,bench_cycles_per_event,54
hcm_sp,bench_latency_cycles,139
hcm_sp,cell_area_um2,1.16221e+06
hcm_sp,core_area_um2,3.29502e+06
hcm_sp,die_area_um2,3.35724e+06
hcm_sp,excepted_endpoints,32464
hcm_sp,exceptions,20
hcm_sp,hold_slack_ns,0.048345
hcm_sp,max_delays_ns,8.316
hcm_sp,period_ns,8.316
hcm_sp,power_mw,27.4898
hcm_sp,setup_slack_ns,0.973432
hcm_sp,synth_cells,46030
hcm_sp,timed_endpoints,70630
hcm_sp,wire_length_um,4.51373e+06
