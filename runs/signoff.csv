name,figure,value
lic_refine,bench_candidate_cycles,164.59
lic_refine,bench_samples_per_cycle,8
lic_refine,candidate_sample_cycles,1316.72
lic_refine,cell_area_um2,13274
lic_refine,core_area_um2,37581.7
lic_refine,die_area_um2,39275.3
lic_refine,excepted_endpoints,2180
lic_refine,exceptions,16
lic_refine,hold_slack_ns,0.005234
lic_refine,max_delays_ns,0.888
lic_refine,period_ns,0.888
lic_refine,power_mw,79.9319
lic_refine,setup_slack_ns,0.032172
lic_refine,synth_cells,74980
lic_refine,timed_endpoints,68357
lic_refine,wire_length_um,460362
lic_refine_eco,bench_candidate_cycles,164.59
lic_refine_eco,bench_samples_per_cycle,8
lic_refine_eco,candidate_sample_cycles,1316.72
lic_refine_eco,cell_area_um2,13274
lic_refine_eco,core_area_um2,37581.7
lic_refine_eco,die_area_um2,39275.3
lic_refine_eco,excepted_endpoints,2180
lic_refine_eco,exceptions,16
lic_refine_eco,hold_slack_ns,0.005234
lic_refine_eco,max_delays_ns,0.888
lic_refine_eco,period_ns,0.888
lic_refine_eco,power_mw,79.5924
lic_refine_eco,setup_slack_ns,0.014185
lic_refine_eco,synth_cells,74980
lic_refine_eco,timed_endpoints,68357
lic_refine_eco,wire_length_um,460362
