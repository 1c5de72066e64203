set ::clock_tree_built 1
set previous_stage cts
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/grt_congestion.rpt

# Repair on the global routes, which read slower than the placement's estimate, and the SRAMs' clock lead again. The
# constraints are read again once the routes are estimated, since the port budgets count from the registers' mean
# clock arrival as it is then.
estimate_parasitics -global_routing
read_sdc $func_sdc
estimate_parasitics -global_routing
global_route -start_incremental
set block [ord::get_db_block]
set db [ord::get_db]
set macro_lead_parasitics global_routing
source flow/macro_lead.tcl
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup
read_sdc $func_sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
set parasitics global_routing
source flow/report_procs.tcl
source flow/shift_hold.tcl
detailed_placement
global_route -end_incremental

repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas
check_placement

set parasitics global_routing
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/clock_report.tcl
source flow/timing_report.tcl
report_design_area

write_db $build_dir/grt.odb
write_def $build_dir/grt.def
