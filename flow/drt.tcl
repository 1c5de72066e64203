set ::clock_tree_built 1
set previous_stage grt
source flow/open.tcl

# the global routes of grt, on which timing was repaired, guide the router
set_routing_layers -signal $signal_layers -clock $trunk_layers
detailed_route -output_drc $build_dir/drt_violations.rpt -verbose 1
check_antennas

# the DEF and database are written ahead of extraction, which drops the router's patches
write_db $build_dir/drt.odb
write_def $build_dir/drt.def

source flow/extract.tcl
extract_wires $build_dir/drt.spef
set parasitics $build_dir/drt.spef
source flow/report_procs.tcl
load_parasitics
read_sdc $func_sdc
load_parasitics
source flow/clock_report.tcl
source flow/timing_report.tcl
