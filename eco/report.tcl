# one mode a session, since the modes' case analysis and exceptions don't mix
set ::clock_tree_built 1
set previous_stage $::env(ECO_REPORT)
set mode $::env(MODE)
source flow/open.tcl
set parasitics $build_dir/$previous_stage.spef
source flow/report_procs.tcl
load_parasitics

with_output_to_variable text { report_tns -max -digits 3 }
regexp {([-0-9.]+)\s*$} [string trim $text] -> total
puts [format "eco_report: %s, mode %s, setup at slow, WNS %s ns, TNS %s ns" $previous_stage $mode [worst_at max slow] $total]
puts [format "eco_report: %s, mode %s, hold at fast, worst %s ns" $previous_stage $mode [worst_at min fast]]
report_checks -path_delay max -scenes slow -group_path_count 200 -format end
report_checks -path_delay min -scenes fast -group_path_count 50 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
