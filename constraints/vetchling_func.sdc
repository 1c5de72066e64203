set core_period 7.548
if {[info exists ::env(PERIOD)]} { set core_period $::env(PERIOD) }
set ingress_period 16.276
set crossing_bound 7.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ing_clk -period $ingress_period [get_ports ing_clk]
set_clock_uncertainty -setup [expr {ceil(30 * $core_period - 1e-6) / 1000}] [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(30 * $ingress_period - 1e-6) / 1000}] [get_clocks ing_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# ingress, against ing_clk
set ingress_clock [budget_clock func ing_clk]
set_input_delay {*}$ingress_clock -max 7.3 [get_ports {ing_valid ing_last ing_data[*]}]
set_input_delay {*}$ingress_clock -min 0.0 [get_ports {ing_valid ing_last ing_data[*]}]
set_output_delay {*}$ingress_clock -max 6.5 [get_ports ing_ready]
set_output_delay {*}$ingress_clock -min 0.0 [get_ports ing_ready]

# egress, against clk
set core_clock [budget_clock func clk]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports {egr_valid egr_last egr_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {egr_valid egr_last egr_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports egr_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports egr_ready]

# scan ports carry nothing in functional operation and have no budget there, so they keep only a bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets assert asynchronously and are released by reset_sync in each domain, so only a bound on the pin's spread is kept
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ing_rst_n}]
set_false_path -hold -from [get_ports {rst_n ing_rst_n}]

# Crossings between clk and ing_clk go through sync_cell or are FIFO words held until their Gray pointer has passed
# one. Each is bounded by 7.0 ns without clock latency, under the core period of either revision, and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ing_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ing_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ing_clk]
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks clk]
