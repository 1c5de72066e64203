name,figure,value
vetchling,bench_block_cycles,7752
vetchling,cell_area_um2,1.77794e+06
vetchling,core_area_um2,5.47073e+06
vetchling,die_area_um2,5.57558e+06
vetchling,energy_per_cycle_pj,905.892
vetchling,excepted_endpoints,344
vetchling,exceptions,19
vetchling,hold_slack_ns,0.069374
vetchling,max_delays_ns,7
vetchling,period_ns,7.548
vetchling,power_mw,120.017
vetchling,setup_slack_ns,0.550357
vetchling,synth_cells,79715
vetchling,timed_endpoints,64637
vetchling,wire_length_um,7.26367e+06
vetchling_eco,bench_block_cycles,7752
vetchling_eco,cell_area_um2,1.77819e+06
vetchling_eco,core_area_um2,5.47073e+06
vetchling_eco,die_area_um2,5.57558e+06
vetchling_eco,eco_changed_cells,65
vetchling_eco,energy_per_cycle_pj,903.183
vetchling_eco,excepted_endpoints,344
vetchling_eco,exceptions,19
vetchling_eco,hold_slack_ns,0.069374
vetchling_eco,max_delays_ns,7
vetchling_eco,period_ns,7.233
vetchling_eco,power_mw,124.87
vetchling_eco,setup_slack_ns,0.579547
vetchling_eco,synth_cells,79715
vetchling_eco,timed_endpoints,64637
vetchling_eco,wire_length_um,7.25623e+06
vetchling_lanes12,bench_block_cycles,6572
vetchling_lanes12,cell_area_um2,2.18109e+06
vetchling_lanes12,core_area_um2,6.09486e+06
vetchling_lanes12,die_area_um2,6.20551e+06
vetchling_lanes12,energy_per_cycle_pj,1039.74
vetchling_lanes12,excepted_endpoints,344
vetchling_lanes12,exceptions,19
vetchling_lanes12,hold_slack_ns,0.115261
vetchling_lanes12,max_delays_ns,7
vetchling_lanes12,period_ns,7.548
vetchling_lanes12,power_mw,137.751
vetchling_lanes12,setup_slack_ns,0.375825
vetchling_lanes12,synth_cells,98541
vetchling_lanes12,timed_endpoints,79162
vetchling_lanes12,wire_length_um,8.66188e+06
vetchling_lanes12_eco,bench_block_cycles,6572
vetchling_lanes12_eco,cell_area_um2,2.18127e+06
vetchling_lanes12_eco,core_area_um2,6.09486e+06
vetchling_lanes12_eco,die_area_um2,6.20551e+06
vetchling_lanes12_eco,eco_changed_cells,88
vetchling_lanes12_eco,energy_per_cycle_pj,1036.39
vetchling_lanes12_eco,excepted_endpoints,344
vetchling_lanes12_eco,exceptions,19
vetchling_lanes12_eco,hold_slack_ns,0.115319
vetchling_lanes12_eco,max_delays_ns,7
vetchling_lanes12_eco,period_ns,7.233
vetchling_lanes12_eco,power_mw,143.287
vetchling_lanes12_eco,setup_slack_ns,0.496934
vetchling_lanes12_eco,synth_cells,98541
vetchling_lanes12_eco,timed_endpoints,79162
vetchling_lanes12_eco,wire_length_um,8.65273e+06
