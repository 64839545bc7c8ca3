name,figure,value
lic_refine,bench_candidate_cycles,324.81
lic_refine,bench_samples_per_cycle,4
lic_refine,candidate_sample_cycles,1299.24
lic_refine,cell_area_um2,10818.2
lic_refine,core_area_um2,33412.2
lic_refine,die_area_um2,35010.2
lic_refine,excepted_endpoints,2068
lic_refine,exceptions,16
lic_refine,hold_slack_ns,0.009983
lic_refine,max_delays_ns,0.8
lic_refine,period_ns,0.8
lic_refine,power_mw,53.049
lic_refine,setup_slack_ns,0.030277
lic_refine,synth_cells,52342
lic_refine,timed_endpoints,64476
lic_refine,wire_length_um,392864
lic_refine_eco,bench_candidate_cycles,324.81
lic_refine_eco,bench_samples_per_cycle,4
lic_refine_eco,candidate_sample_cycles,1299.24
lic_refine_eco,cell_area_um2,10818.2
lic_refine_eco,core_area_um2,33412.2
lic_refine_eco,die_area_um2,35010.2
lic_refine_eco,excepted_endpoints,2068
lic_refine_eco,exceptions,16
lic_refine_eco,hold_slack_ns,0.009763
lic_refine_eco,max_delays_ns,0.8
lic_refine_eco,period_ns,0.8
lic_refine_eco,power_mw,52.2925
lic_refine_eco,setup_slack_ns,0.012981
lic_refine_eco,synth_cells,52342
lic_refine_eco,timed_endpoints,64476
lic_refine_eco,wire_length_um,392864
lic_refine_metal,bench_candidate_cycles,324.66
lic_refine_metal,bench_samples_per_cycle,4
lic_refine_metal,candidate_sample_cycles,1298.64
lic_refine_metal,cell_area_um2,10688.4
lic_refine_metal,core_area_um2,33709
lic_refine_metal,die_area_um2,35313.9
lic_refine_metal,excepted_endpoints,2108
lic_refine_metal,exceptions,16
lic_refine_metal,hold_slack_ns,0.010258
lic_refine_metal,max_delays_ns,0.888
lic_refine_metal,period_ns,0.888
lic_refine_metal,power_mw,46.6982
lic_refine_metal,setup_slack_ns,0.015626
lic_refine_metal,synth_cells,54808
lic_refine_metal,timed_endpoints,62272
lic_refine_metal,wire_length_um,395161
lic_refine_r128,bench_candidate_cycles,324.81
lic_refine_r128,bench_samples_per_cycle,4
lic_refine_r128,candidate_sample_cycles,1299.24
lic_refine_r128,cell_area_um2,10678.2
lic_refine_r128,core_area_um2,28113.2
lic_refine_r128,die_area_um2,29580.6
lic_refine_r128,excepted_endpoints,2066
lic_refine_r128,exceptions,16
lic_refine_r128,hold_slack_ns,0.009982
lic_refine_r128,max_delays_ns,0.8
lic_refine_r128,period_ns,0.8
lic_refine_r128,power_mw,67.786
lic_refine_r128,setup_slack_ns,0.043384
lic_refine_r128,synth_cells,52021
lic_refine_r128,timed_endpoints,64525
lic_refine_r128,wire_length_um,379782
lic_refine_r128_eco,bench_candidate_cycles,324.81
lic_refine_r128_eco,bench_samples_per_cycle,4
lic_refine_r128_eco,candidate_sample_cycles,1299.24
lic_refine_r128_eco,cell_area_um2,10678.2
lic_refine_r128_eco,core_area_um2,28113.2
lic_refine_r128_eco,die_area_um2,29580.6
lic_refine_r128_eco,excepted_endpoints,2066
lic_refine_r128_eco,exceptions,16
lic_refine_r128_eco,hold_slack_ns,0.010881
lic_refine_r128_eco,max_delays_ns,0.8
lic_refine_r128_eco,period_ns,0.8
lic_refine_r128_eco,power_mw,66.6728
lic_refine_r128_eco,setup_slack_ns,0.006211
lic_refine_r128_eco,synth_cells,52021
lic_refine_r128_eco,timed_endpoints,64525
lic_refine_r128_eco,wire_length_um,379782
