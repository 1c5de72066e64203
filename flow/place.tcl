set previous_stage pdn
source flow/open.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# tie cells, one per load, so that no tie net crosses the die
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

global_placement -timing_driven -routability_driven -density $placement_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/place.odb
write_def $build_dir/place.def
