name,figure,value
vetchling,bench_block_cycles,7752
vetchling,cell_area_um2,1.79821e+06
vetchling,core_area_um2,5.47073e+06
vetchling,die_area_um2,5.57558e+06
vetchling,energy_per_cycle_pj,899.785
vetchling,excepted_endpoints,352
vetchling,exceptions,19
vetchling,hold_slack_ns,0.097456
vetchling,max_delays_ns,7
vetchling,period_ns,7.548
vetchling,power_mw,119.208
vetchling,setup_slack_ns,0.562019
vetchling,synth_cells,81135
vetchling,timed_endpoints,64637
vetchling,wire_length_um,6.93647e+06
vetchling_eco,bench_block_cycles,7752
vetchling_eco,cell_area_um2,1.79852e+06
vetchling_eco,core_area_um2,5.47073e+06
vetchling_eco,die_area_um2,5.57558e+06
vetchling_eco,eco_changed_cells,71
vetchling_eco,energy_per_cycle_pj,897.157
vetchling_eco,excepted_endpoints,352
vetchling_eco,exceptions,19
vetchling_eco,hold_slack_ns,0.097456
vetchling_eco,max_delays_ns,7
vetchling_eco,period_ns,7.233
vetchling_eco,power_mw,124.037
vetchling_eco,setup_slack_ns,0.530666
vetchling_eco,synth_cells,81135
vetchling_eco,timed_endpoints,64637
vetchling_eco,wire_length_um,6.93621e+06
vetchling_lanes12,bench_block_cycles,6572
vetchling_lanes12,cell_area_um2,2.19942e+06
vetchling_lanes12,core_area_um2,6.09486e+06
vetchling_lanes12,die_area_um2,6.20551e+06
vetchling_lanes12,energy_per_cycle_pj,1034.8
vetchling_lanes12,excepted_endpoints,352
vetchling_lanes12,exceptions,19
vetchling_lanes12,hold_slack_ns,0.09893
vetchling_lanes12,max_delays_ns,7
vetchling_lanes12,period_ns,7.548
vetchling_lanes12,power_mw,137.095
vetchling_lanes12,setup_slack_ns,0.42786
vetchling_lanes12,synth_cells,99837
vetchling_lanes12,timed_endpoints,79162
vetchling_lanes12,wire_length_um,8.70459e+06
vetchling_lanes12_eco,bench_block_cycles,6572
vetchling_lanes12_eco,cell_area_um2,2.20005e+06
vetchling_lanes12_eco,core_area_um2,6.09486e+06
vetchling_lanes12_eco,die_area_um2,6.20551e+06
vetchling_lanes12_eco,eco_changed_cells,183
vetchling_lanes12_eco,energy_per_cycle_pj,1031.51
vetchling_lanes12_eco,excepted_endpoints,352
vetchling_lanes12_eco,exceptions,19
vetchling_lanes12_eco,hold_slack_ns,0.098509
vetchling_lanes12_eco,max_delays_ns,7
vetchling_lanes12_eco,period_ns,7.233
vetchling_lanes12_eco,power_mw,142.611
vetchling_lanes12_eco,setup_slack_ns,0.440822
vetchling_lanes12_eco,synth_cells,99837
vetchling_lanes12_eco,timed_endpoints,79162
vetchling_lanes12_eco,wire_length_um,8.699e+06
