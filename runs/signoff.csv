name,figure,value
hcm,bench_candidates_per_event,16
hcm,bench_cycles_per_event,54
hcm,bench_latency_cycles,118
hcm,cell_area_um2,881328
hcm,core_area_um2,3.8043e+06
hcm,die_area_um2,3.87113e+06
hcm,excepted_endpoints,31882
hcm,exceptions,20
hcm,hold_slack_ns,0.058803
hcm,max_delays_ns,8.316
hcm,period_ns,8.316
hcm,power_mw,17.9624
hcm,setup_slack_ns,0.920315
hcm,synth_cells,35186
hcm,timed_endpoints,60002
hcm,wire_length_um,3.26825e+06
hcm_eco,bench_candidates_per_event,16
hcm_eco,bench_cycles_per_event,54
hcm_eco,bench_latency_cycles,118
hcm_eco,cell_area_um2,881512
hcm_eco,core_area_um2,3.8043e+06
hcm_eco,die_area_um2,3.87113e+06
hcm_eco,eco_changed_cells_percent,0.0648929
hcm_eco,excepted_endpoints,31882
hcm_eco,exceptions,20
hcm_eco,hold_slack_ns,0.049246
hcm_eco,max_delays_ns,8.316
hcm_eco,period_ns,8.316
hcm_eco,power_mw,17.9644
hcm_eco,setup_slack_ns,0.920239
hcm_eco,synth_cells,35186
hcm_eco,timed_endpoints,60002
hcm_eco,wire_length_um,3.26853e+06
