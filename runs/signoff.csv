name,figure,value
vetchling,bench_block_cycles,7752
vetchling,cell_area_um2,1.76852e+06
vetchling,core_area_um2,5.47073e+06
vetchling,die_area_um2,5.57558e+06
vetchling,energy_per_cycle_pj,888.242
vetchling,excepted_endpoints,344
vetchling,exceptions,19
vetchling,hold_slack_ns,0.129429
vetchling,max_delays_ns,7
vetchling,period_ns,7.548
vetchling,power_mw,117.679
vetchling,setup_slack_ns,0.9197
vetchling,synth_cells,80321
vetchling,timed_endpoints,64637
vetchling,wire_length_um,6.61871e+06
vetchling_eco,bench_block_cycles,7752
vetchling_eco,cell_area_um2,1.76867e+06
vetchling_eco,core_area_um2,5.47073e+06
vetchling_eco,die_area_um2,5.57558e+06
vetchling_eco,eco_changed_cells,74
vetchling_eco,energy_per_cycle_pj,885.563
vetchling_eco,excepted_endpoints,344
vetchling_eco,exceptions,19
vetchling_eco,hold_slack_ns,0.129429
vetchling_eco,max_delays_ns,7
vetchling_eco,period_ns,7.233
vetchling_eco,power_mw,122.434
vetchling_eco,setup_slack_ns,0.702278
vetchling_eco,synth_cells,80321
vetchling_eco,timed_endpoints,64637
vetchling_eco,wire_length_um,6.61457e+06
vetchling_lanes12,bench_block_cycles,6572
vetchling_lanes12,cell_area_um2,2.15924e+06
vetchling_lanes12,core_area_um2,6.09486e+06
vetchling_lanes12,die_area_um2,6.20551e+06
vetchling_lanes12,energy_per_cycle_pj,1025.61
vetchling_lanes12,excepted_endpoints,344
vetchling_lanes12,exceptions,19
vetchling_lanes12,hold_slack_ns,0.07955
vetchling_lanes12,max_delays_ns,7
vetchling_lanes12,period_ns,7.548
vetchling_lanes12,power_mw,135.804
vetchling_lanes12,setup_slack_ns,0.432664
vetchling_lanes12,synth_cells,98591
vetchling_lanes12,timed_endpoints,79162
vetchling_lanes12,wire_length_um,8.49907e+06
vetchling_lanes12_eco,bench_block_cycles,6572
vetchling_lanes12_eco,cell_area_um2,2.15933e+06
vetchling_lanes12_eco,core_area_um2,6.09486e+06
vetchling_lanes12_eco,die_area_um2,6.20551e+06
vetchling_lanes12_eco,eco_changed_cells,68
vetchling_lanes12_eco,energy_per_cycle_pj,1021.77
vetchling_lanes12_eco,excepted_endpoints,344
vetchling_lanes12_eco,exceptions,19
vetchling_lanes12_eco,hold_slack_ns,0.07955
vetchling_lanes12_eco,max_delays_ns,7
vetchling_lanes12_eco,period_ns,7.233
vetchling_lanes12_eco,power_mw,141.265
vetchling_lanes12_eco,setup_slack_ns,0.428811
vetchling_lanes12_eco,synth_cells,98591
vetchling_lanes12_eco,timed_endpoints,79162
vetchling_lanes12_eco,wire_length_um,8.49849e+06
