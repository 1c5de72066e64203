set shift_period 40.0
set crossing_bound 7.0

# clocks, both driven by the tester at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ing_clk -period $shift_period [get_ports ing_clk]
set_clock_uncertainty -setup [expr {ceil(30 * $shift_period - 1e-6) / 1000}] [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: every flip-flop takes its scan input, and test_mode opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Both resets are held inactive through scan shift. The test procedure asserts and releases them only with the
# clocks stopped, so in this mode they carry no transition to time.
set_case_analysis 1 [get_ports {rst_n ing_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets count from one register of each clock, the same at every corner: the register whose clock arrival
# lies nearest the registers' mean at all three corners at once, which at_mean_arrival finds with the three loaded.
# Each routed revision makes that choice once (flow/reference_pins.tcl) into the file that REFERENCE_PINS names, and
# every later session with a built tree, whatever corners it loads, takes the pin from there. Before the tree
# at_mean_arrival gives the clock alone, and the flow's own stages, which name no file, let it choose.
proc budget_clock {mode clock} {
  set words [at_mean_arrival $clock]
  if {"-reference_pin" ni $words || ![info exists ::env(REFERENCE_PINS)]} { return $words }
  source $::env(REFERENCE_PINS)
  if {![info exists reference_pin($mode,$clock)]} {
    error "budget_clock: $::env(REFERENCE_PINS) names no reference pin for $clock in mode $mode"
  }
  list -clock $clock -reference_pin [get_pins $reference_pin($mode,$clock)]
}

# tester budgets, a quarter of the shift period in and out
set tester_budget [expr {0.25 * $shift_period}]

# ingress, against ing_clk
set ingress_clock [budget_clock shift ing_clk]
set_input_delay {*}$ingress_clock -max $tester_budget [get_ports {ing_valid ing_last ing_data[*]}]
set_input_delay {*}$ingress_clock -min 0.0 [get_ports {ing_valid ing_last ing_data[*]}]
set_output_delay {*}$ingress_clock -max $tester_budget [get_ports ing_ready]
set_output_delay {*}$ingress_clock -min 0.0 [get_ports ing_ready]

# egress, against clk
set core_clock [budget_clock shift clk]
set_output_delay {*}$core_clock -max $tester_budget [get_ports {egr_valid egr_last egr_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {egr_valid egr_last egr_data[*]}]
set_input_delay {*}$core_clock -max $tester_budget [get_ports egr_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports egr_ready]

# scan chains, each on its own clock, with the ing_clk registers on the last chains
set ingress_chains {15}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain in $ingress_chains} {
    set chain_clock $ingress_clock
  } else {
    set chain_clock $core_clock
  }
  set_input_delay {*}$chain_clock -max $tester_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $tester_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# clk and ing_clk stay unrelated in shift, as no chain mixes them, and the crossings keep the functional bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ing_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ing_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ing_clk]
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks clk]
