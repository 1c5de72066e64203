name,figure,value
vetchling,bench_block_cycles,7752
vetchling,cell_area_um2,1.79714e+06
vetchling,core_area_um2,5.47073e+06
vetchling,die_area_um2,5.57558e+06
vetchling,energy_per_cycle_pj,911.358
vetchling,excepted_endpoints,352
vetchling,exceptions,19
vetchling,hold_slack_ns,0.078691
vetchling,max_delays_ns,7
vetchling,period_ns,7.548
vetchling,power_mw,120.742
vetchling,setup_slack_ns,0.541829
vetchling,synth_cells,80899
vetchling,timed_endpoints,64637
vetchling,wire_length_um,7.19783e+06
vetchling_eco,bench_block_cycles,7752
vetchling_eco,cell_area_um2,1.79729e+06
vetchling_eco,core_area_um2,5.47073e+06
vetchling_eco,die_area_um2,5.57558e+06
vetchling_eco,eco_changed_cells,55
vetchling_eco,energy_per_cycle_pj,908.645
vetchling_eco,excepted_endpoints,352
vetchling_eco,exceptions,19
vetchling_eco,hold_slack_ns,0.078646
vetchling_eco,max_delays_ns,7
vetchling_eco,period_ns,7.233
vetchling_eco,power_mw,125.625
vetchling_eco,setup_slack_ns,0.704514
vetchling_eco,synth_cells,80899
vetchling_eco,timed_endpoints,64637
vetchling_eco,wire_length_um,7.19535e+06
vetchling_lanes12,bench_block_cycles,6572
vetchling_lanes12,cell_area_um2,2.19733e+06
vetchling_lanes12,core_area_um2,6.09486e+06
vetchling_lanes12,die_area_um2,6.20551e+06
vetchling_lanes12,energy_per_cycle_pj,1033.44
vetchling_lanes12,excepted_endpoints,352
vetchling_lanes12,exceptions,19
vetchling_lanes12,hold_slack_ns,0.04144
vetchling_lanes12,max_delays_ns,7
vetchling_lanes12,period_ns,7.548
vetchling_lanes12,power_mw,136.916
vetchling_lanes12,setup_slack_ns,0.128404
vetchling_lanes12,synth_cells,99902
vetchling_lanes12,timed_endpoints,79162
vetchling_lanes12,wire_length_um,8.61594e+06
vetchling_lanes12_eco,bench_block_cycles,6572
vetchling_lanes12_eco,cell_area_um2,2.19747e+06
vetchling_lanes12_eco,core_area_um2,6.09486e+06
vetchling_lanes12_eco,die_area_um2,6.20551e+06
vetchling_lanes12_eco,eco_changed_cells,61
vetchling_lanes12_eco,energy_per_cycle_pj,1030.12
vetchling_lanes12_eco,excepted_endpoints,352
vetchling_lanes12_eco,exceptions,19
vetchling_lanes12_eco,hold_slack_ns,0.040655
vetchling_lanes12_eco,max_delays_ns,7
vetchling_lanes12_eco,period_ns,7.233
vetchling_lanes12_eco,power_mw,142.42
vetchling_lanes12_eco,setup_slack_ns,0.202325
vetchling_lanes12_eco,synth_cells,99902
vetchling_lanes12_eco,timed_endpoints,79162
vetchling_lanes12_eco,wire_length_um,8.60686e+06
