name,figure,value
vetchling,bench_block_cycles,7752
vetchling,cell_area_um2,1.81511e+06
vetchling,core_area_um2,5.4663e+06
vetchling,die_area_um2,5.57109e+06
vetchling,excepted_endpoints,344
vetchling,exceptions,19
vetchling,hold_slack_ns,0.117405
vetchling,max_delays_ns,7
vetchling,period_ns,7.548
vetchling,power_mw,136.382
vetchling,setup_slack_ns,0.77009
vetchling,synth_cells,85138
vetchling,timed_endpoints,64609
vetchling,wire_length_um,7.12475e+06
vetchling_eco,bench_block_cycles,7752
vetchling_eco,cell_area_um2,1.81569e+06
vetchling_eco,core_area_um2,5.4663e+06
vetchling_eco,die_area_um2,5.57109e+06
vetchling_eco,eco_changed_cells,289
vetchling_eco,excepted_endpoints,344
vetchling_eco,exceptions,19
vetchling_eco,hold_slack_ns,0.117705
vetchling_eco,max_delays_ns,7
vetchling_eco,period_ns,7.233
vetchling_eco,power_mw,141.947
vetchling_eco,setup_slack_ns,0.784745
vetchling_eco,synth_cells,85138
vetchling_eco,timed_endpoints,64609
vetchling_eco,wire_length_um,7.12372e+06
