# fill, supplies and checks on the last round, as the base's final step does
set ::clock_tree_built 1
set previous_stage $::env(ECO_START)
source flow/open.tcl
source flow/extract.tcl

filler_placement $fill_cells
source flow/supplies.tcl
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas
drt::check_drc -output_file $build_dir/final_drc.rpt
report_design_area

file mkdir $build_dir/final
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
extract_wires $build_dir/final/$design.spef
set parasitics $build_dir/final/$design.spef
source flow/report_procs.tcl
load_parasitics
read_sdc $func_sdc
load_parasitics
source flow/clock_report.tcl
source flow/timing_report.tcl
