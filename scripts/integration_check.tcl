# worst setup and hold of the handed netlist, SPEF and SDC of one mode at one corner, as the chip would time them
set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

# the handed SDC must stand alone: no sourced file, variable, expression or environment
set in [open $sdc]
set number 0
array unset reference
foreach line [split [read $in] "\n"] {
  incr number
  if {[regexp {^\s*(source|set|proc|if|foreach|for|namespace)\s|\$(::|\{|[a-z])|\[(expr|info|file)\s|/opt/|env\(} $line]} {
    error "integration_check: $sdc:$number does not stand alone: $line"
  }
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    set reference($clock) $pin
  }
}
close $in

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(TOP)
read_sdc $sdc
read_spef $::env(CHECK_SPEF)

# Every net with a load must carry the SPEF's parasitics. The drivers left out are SRAM outputs that nothing reads,
# and the spare cells' outputs, which stay open and have no net.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $text]} {
  error "integration_check: no parasitic annotation report in '$text'"
}
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || $net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    puts "integration_check: $name drives [llength $loads] loads without parasitics"
    incr unannotated
  }
}
if {$unannotated} {
  error "integration_check: $unannotated loaded nets have no parasitics from the SPEF"
}

set slacks {}
foreach delay {max min} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 4]
  if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack]} {
    error "integration_check: no worst $delay slack in '$text'"
  }
  lappend slacks $slack
}
puts "integration_check: $mode $corner setup [lindex $slacks 0] hold [lindex $slacks 1]"

# clock arrival at the pin that each clock's port budgets count from
foreach clock [lsort [array names reference]] {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $reference($clock)]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "integration_check: no rising $clock edge at $reference($clock)"
  }
  puts [format "integration_check: %s %s clock %s reference early %.4f late %.4f at %s" $mode $corner $clock \
    $early $late $reference($clock)]
}
