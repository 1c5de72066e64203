# The register that each clock's port budgets count from in one mode (MODE), chosen once for a routed revision: the
# register whose clock arrival lies nearest the registers' mean at the slow, typical and fast corners at once, as
# at_mean_arrival finds it with all three loaded on the extracted parasitics. The choice is written to
# REFERENCE_OUT, which the constraints read through REFERENCE_PINS in every later session (the flow's mode report,
# the hand-off views and sign-off), so that all of them time each budget against the same pin.
set ::clock_tree_built 1
set previous_stage final/$::env(TOP)
set mode $::env(MODE)
if {[info exists ::env(REFERENCE_PINS)]} {
  error "reference_pins: the choice is made without a file of pins, not from $::env(REFERENCE_PINS)"
}
source flow/open.tcl
source flow/report_procs.tcl
set parasitics $build_dir/final/$design.spef
if {[lsort $corners] ne [lsort {slow typ fast}]} {
  error "reference_pins: the choice needs the slow, typical and fast corners loaded, not $corners"
}

load_parasitics
read_sdc [set ${mode}_sdc]
load_parasitics

set out [open $::env(REFERENCE_OUT) w]
puts $out "# Reference pins of $mode, chosen by flow/reference_pins.tcl on [file tail $build_dir] at PERIOD = $::env(PERIOD) ns"
foreach clock {clk ing_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "reference_pins: at_mean_arrival gives no reference pin for $clock: $words"
  }
  set pin [get_full_name [lindex $words $at+1]]
  puts $out "set reference_pin($mode,$clock) {$pin}"
  set line "reference_pins: $mode clock $clock pin $pin"
  foreach corner $corners {
    lassign [clock_latency [get_pins $pin] $corner] name middle late
    set early [expr {2 * $middle - $late}]
    append line [format " %s early %.4f late %.4f mean %.4f" $corner $early $late [mean_clock_arrival $clock $corner]]
  }
  puts $line
}
close $out
