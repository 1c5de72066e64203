# worst setup and hold of one mode (MODE) at one corner (CORNERS), on the final database and its SPEF
set ::clock_tree_built 1
set previous_stage final/vetchling
set mode $::env(MODE)
source flow/open.tcl
source flow/report_procs.tcl
set parasitics $build_dir/final/$design.spef
if {[llength $corners] != 1} {
  error "mode_report: one corner a session, not $corners"
}
set corner [lindex $corners 0]

# the constraints again on the extracted parasitics, as sign-off reads them, and the SPEF once more after their loads
load_parasitics
read_sdc [set ${mode}_sdc]
load_parasitics

set slacks {}
foreach delay {max min} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 4]
  if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack]} {
    error "mode_report: no worst $delay slack in '$text'"
  }
  lappend slacks $slack
}
puts "mode_report: $mode $corner setup [lindex $slacks 0] hold [lindex $slacks 1]"

# clock arrival: the registers' mean, which port budgets count from, and the latest sink, SRAMs included
if {$mode eq "func"} {
  array unset latest
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
    set arrival [clock_latency $pin $corner]
    if {![llength $arrival]} continue
    lassign $arrival clock middle late
    if {![info exists latest($clock)] || $late > $latest($clock)} { set latest($clock) $late }
  }
  foreach clock {clk ing_clk} {
    puts [format "mode_report: %s %s clock %s mean %.4f latest %.4f" $mode $corner $clock \
      [mean_clock_arrival $clock] $latest($clock)]
  }
}

# the register that each clock's port budgets count from, with its early and late clock arrival
if {![info exists ::env(REFERENCE_PINS)]} {
  error "mode_report: no REFERENCE_PINS, so the budgets would not count from the revision's chosen registers"
}
source $::env(REFERENCE_PINS)
foreach clock {clk ing_clk} {
  set pin $reference_pin($mode,$clock)
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "mode_report: no rising $clock edge at $pin"
  }
  puts [format "mode_report: %s %s clock %s reference early %.4f late %.4f at %s" $mode $corner $clock $early $late $pin]
}
