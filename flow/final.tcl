set ::clock_tree_built 1
set previous_stage route_repair
source flow/open.tcl

# plain fill only, since decap cells break Metal1 spacing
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

source flow/extract.tcl
extract_wires $build_dir/final/$design.spef
set parasitics $build_dir/final/$design.spef
source flow/report_procs.tcl
load_parasitics
read_sdc $func_sdc
load_parasitics
source flow/clock_report.tcl
source flow/timing_report.tcl
