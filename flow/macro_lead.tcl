# Leads outside the window try each size of their macro's clock buffer, and keep the nearest. The buffers stay FIRM
# and dont_touch between these rounds.
source flow/report_procs.tcl

set register_mean [register_mean clk slow]
lassign $macro_lead_target lead_low lead_high
set lead_target [mean $macro_lead_target]
set resized 0
foreach buffer [$block getInsts] {
  if {![string match macro_clock_* [$buffer getName]]} continue
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  set lead [expr {$register_mean - [lindex [clock_latency $pin slow] 1]}]
  if {$lead >= $lead_low && $lead <= $lead_high} continue
  set best [list [[$buffer getMaster] getName] [expr {abs($lead - $lead_target)}]]
  $buffer setDoNotTouch 0
  foreach size $macro_clock_sizes {
    $buffer swapMaster [$db findMaster $size]
    set miss [expr {abs($register_mean - [lindex [clock_latency $pin slow] 1] - $lead_target)}]
    if {$miss < [lindex $best 1]} { set best [list $size $miss] }
  }
  $buffer setPlacementStatus PLACED
  $buffer swapMaster [$db findMaster [lindex $best 0]]
  $buffer setDoNotTouch 1
  incr resized
}
detailed_placement
foreach buffer [$block getInsts] {
  if {[string match macro_clock_* [$buffer getName]]} { $buffer setPlacementStatus FIRM }
}
set leads {}
foreach buffer [$block getInsts] {
  if {![string match macro_clock_* [$buffer getName]]} continue
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend leads [expr {$register_mean - [lindex [clock_latency [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slow] 1]}] }
  }
}
puts [format "macro_lead: %d clock buffers of SRAMs sized again, leads %.3f to %.3f ns" $resized [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
