# setup at the slow corner at both periods, and hold at each corner
source flow/report_procs.tcl

foreach period $report_periods {
  set ::env(PERIOD) $period
  read_sdc $func_sdc
  load_parasitics
  with_output_to_variable text { report_tns -max -digits 3 }
  regexp {([-0-9.]+)\s*$} [string trim $text] -> total
  puts [format "timing_report: period %.3f ns, setup at slow, WNS %s ns, TNS %s ns" $period [worst_at max slow] $total]
  report_checks -path_delay max -scenes slow -group_path_count $report_paths -format end

  # enables of the clock gates, which the second revision's rounds leave as they are
  set enables [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
  puts [format "timing_report: period %.3f ns, clock gate enables at slow, worst %s ns at %d gates" $period \
    [worst_at max slow -to $enables] [llength $enables]]
}
set ::env(PERIOD) [lindex $report_periods 0]
read_sdc $func_sdc
load_parasitics
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout}
foreach corner $corners {
  puts "timing_report: hold at $corner, worst [worst_at min $corner] ns"
}
