name,figure,value
vetchling,bench_block_cycles,7752
vetchling,cell_area_um2,1.79679e+06
vetchling,core_area_um2,5.47073e+06
vetchling,die_area_um2,5.57558e+06
vetchling,excepted_endpoints,344
vetchling,exceptions,19
vetchling,hold_slack_ns,0.075886
vetchling,max_delays_ns,7
vetchling,period_ns,7.548
vetchling,power_mw,133.944
vetchling,setup_slack_ns,0.158991
vetchling,synth_cells,85154
vetchling,timed_endpoints,63309
vetchling,wire_length_um,7.22431e+06
