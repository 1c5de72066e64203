set ::clock_tree_built 1
set previous_stage final/$::env(TOP)
source flow/open.tcl

set parasitics $build_dir/final/$design.spef
source flow/report_procs.tcl
load_parasitics
read_sdc $func_sdc
load_parasitics
source flow/clock_report.tcl
source flow/timing_report.tcl
if {$failed} {
  error "clock_report: $failed figures over their limits"
}
