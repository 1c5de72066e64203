set previous_stage scan_stitch
source flow/open.tcl

source flow/clock_trunk.tcl

# tree below the tap, with the Liberty fanout limit of 8 at the leaves
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_buffer $cts_leaf_buffer {*}$cts_tool_options

# the tree builder moves clock gates toward their registers, so their enables are buffered again
estimate_parasitics -placement
repair_design
detailed_placement

source flow/macro_clock.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
source flow/clock_report.tcl
source flow/timing_report.tcl

# congestion of the trial, by global routing
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/cts_trial_congestion.rpt

write_db $build_dir/cts_trial.odb
write_def $build_dir/cts_trial.def
