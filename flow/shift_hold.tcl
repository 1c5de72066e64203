# Hold in the shift mode. The functional constraints hold scan_en low and take scan_in and scan_out off hold, so the
# paths from scan_in to each chain's first flop, the links from flop to flop and the paths to scan_out get their hold
# repair from the shift constraints here. Constraints read in one session add up, so what one mode sets and the other
# does not is taken back before the other is read: the functional bounds on the scan ports, and the shift
# mode's case analysis on the resets and its budgets on the scan ports. Setup and hold are then repaired again under
# the functional constraints.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_sdc $shift_sdc
load_parasitics
puts "shift_hold: worst hold slack in shift [format %.3f [sta::worst_slack_cmd min]] ns"
repair_timing -hold -hold_margin $shift_hold_margin
unset_case_analysis [get_ports {rst_n ing_rst_n}]
foreach clock {clk ing_clk} {
  unset_input_delay -clock $clock [get_ports {scan_in[*]}]
  unset_output_delay -clock $clock [get_ports {scan_out[*]}]
}
read_sdc $func_sdc
load_parasitics
repair_timing -setup {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
