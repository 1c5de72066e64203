name,figure,value
vetchling,bench_block_cycles,7752
vetchling,cell_area_um2,1.80862e+06
vetchling,core_area_um2,5.47073e+06
vetchling,die_area_um2,5.57558e+06
vetchling,excepted_endpoints,344
vetchling,exceptions,19
vetchling,hold_slack_ns,0.079019
vetchling,max_delays_ns,7
vetchling,period_ns,7.548
vetchling,power_mw,135.98
vetchling,setup_slack_ns,0.731403
vetchling,synth_cells,85138
vetchling,timed_endpoints,64557
vetchling,wire_length_um,7.17122e+06
vetchling_eco,bench_block_cycles,7752
vetchling_eco,cell_area_um2,1.80889e+06
vetchling_eco,core_area_um2,5.47073e+06
vetchling_eco,die_area_um2,5.57558e+06
vetchling_eco,eco_changed_cells,133
vetchling_eco,excepted_endpoints,344
vetchling_eco,exceptions,19
vetchling_eco,hold_slack_ns,0.079019
vetchling_eco,max_delays_ns,7
vetchling_eco,period_ns,7.233
vetchling_eco,power_mw,141.511
vetchling_eco,setup_slack_ns,0.687524
vetchling_eco,synth_cells,85138
vetchling_eco,timed_endpoints,64557
vetchling_eco,wire_length_um,7.16415e+06
