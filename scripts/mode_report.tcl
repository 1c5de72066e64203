# The flow's own worst slacks and clock arrivals of one mode (REPORT_MODE) at one corner (REPORT_CORNER): the
# routed netlist and its SPEF with the kit's Liberty of that corner, and the project's constraints of that mode read
# with the clock tree built, REFERENCE_PINS naming the revision's reference registers. It runs in OpenSTA, sign-off's
# timer: the layout tool times an output budget against its reference register's early clock arrival with common-path
# credit, where OpenSTA takes the register's late arrival, which put the layout tool's figure up to 0.04 ns below
# sign-off's wherever an egress output is the worst path.
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set ::clock_tree_built 1
if {![info exists ::env(REFERENCE_PINS)]} {
  error "mode_report: no REFERENCE_PINS, so the budgets would not count from the revision's chosen registers"
}

foreach library $::env(REPORT_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(REPORT_NETLIST)
link_design $::env(TOP)
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

set slacks {}
foreach delay {max min} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 4]
  if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack]} {
    error "mode_report: no worst $delay slack in '$text'"
  }
  lappend slacks $slack
}
puts "mode_report: $mode $corner setup [lindex $slacks 0] hold [lindex $slacks 1]"

# early and late rising arrival of a clock at a pin, from the timer's report
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
  list $early $late
}

# clock arrival: the registers' mean, which port budgets count from, and the latest sink, SRAMs included
if {$mode eq "func"} {
  foreach clock {clk ing_clk} {
    set latest($clock) -1e30
  }
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
    foreach clock {clk ing_clk} {
      set arrival [rising_arrival $clock $pin]
      if {[llength $arrival] && [lindex $arrival 1] > $latest($clock)} { set latest($clock) [lindex $arrival 1] }
    }
  }
  foreach clock {clk ing_clk} {
    puts [format "mode_report: %s %s clock %s mean %.4f latest %.4f" $mode $corner $clock \
      [mean_clock_arrival $clock] $latest($clock)]
  }
}

# the register that each clock's port budgets count from, with its early and late clock arrival
source $::env(REFERENCE_PINS)
foreach clock {clk ing_clk} {
  set pin $reference_pin($mode,$clock)
  set arrival [rising_arrival $clock [get_pins $pin]]
  if {![llength $arrival]} {
    error "mode_report: no rising $clock edge at $pin"
  }
  puts [format "mode_report: %s %s clock %s reference early %.4f late %.4f at %s" $mode $corner $clock {*}$arrival $pin]
}
