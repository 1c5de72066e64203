# Leads outside the window try each size of their macro's clock buffer, and keep the nearest. A lead that no size
# brings in is then fed again from another tree buffer (below). The buffers stay FIRM and dont_touch between these
# rounds.
source flow/report_procs.tcl

set register_mean [register_mean clk slow]
lassign $macro_lead_target lead_low lead_high
set lead_target [mean $macro_lead_target]

proc macro_clock_pin {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
}

proc macro_clock_pin_iterm {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc input_driver {buffer} {
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc input_loads {inst} {
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set resized 0
set refed 0
set feeds {}
foreach buffer [$block getInsts] {
  if {![string match macro_clock_* [$buffer getName]]} continue
  set pin [macro_clock_pin $buffer]
  set lead [expr {$register_mean - [lindex [clock_latency $pin slow] 1]}]
  if {$lead >= $lead_low && $lead <= $lead_high} continue
  set best [list [[$buffer getMaster] getName] [expr {abs($lead - $lead_target)}] $lead]
  $buffer setDoNotTouch 0
  foreach size $macro_clock_sizes {
    $buffer swapMaster [$db findMaster $size]
    set lead [expr {$register_mean - [lindex [clock_latency $pin slow] 1]}]
    set miss [expr {abs($lead - $lead_target)}]
    if {$miss < [lindex $best 1]} { set best [list $size $miss $lead] }
  }
  $buffer setPlacementStatus PLACED
  $buffer swapMaster [$db findMaster [lindex $best 0]]
  $buffer setDoNotTouch 1
  incr resized
  set lead [lindex $best 2]
  if {$lead < $lead_low || $lead > $lead_high} { lappend feeds [list $buffer $lead] }
}

# A lead that no size brings in is fed again, as the tree stage feeds it: from a free-running tree buffer with a spare
# load within reach, the clock buffer standing at that driver. The best candidates by their arrival and the offset now
# measured from the buffer's input to the macro are tried with each size. Each try is timed on placement estimates and
# counted as its difference from the present feed on the same estimates, added to the lead as timed now, so that the
# estimates' error in the unchanged part of the tree cancels. The caller's parasitics are then restored.
proc restore_parasitics {} {
  switch -- $::macro_lead_parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { load_parasitics }
    default { error "macro_lead: unknown parasitics $::macro_lead_parasitics" }
  }
}

proc place_at_driver {buffer driver} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [[$driver findITerm X] getNet]
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
}

if {[llength $feeds]} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] || [string match clock_trunk_* [$inst getName]] \
      || [string match macro_clock_* [$inst getName]]} continue
    set output_net [[$inst findITerm X] getNet]
    if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} continue
    if {[input_loads $inst] >= $max_clock_fanout || ![free_running_buffer $inst]} continue
    set arrival [clock_latency [get_pins [$inst getName]/X] slow]
    if {[lindex $arrival 0] ne "clk"} continue
    lappend candidates [list $inst [lindex $arrival 1]]
  }
  # leads as timed now, and the offset from each buffer's driver to its macro pin
  set measured {}
  foreach entry $feeds {
    lassign $entry buffer lead
    set driver [input_driver $buffer]
    set offset [expr {$register_mean - $lead - [lindex [clock_latency [get_pins [$driver getName]/X] slow] 1]}]
    lappend measured [list $buffer $lead $offset]
  }
  estimate_parasitics -placement
  set estimate_mean [register_mean clk slow]
  foreach entry $measured {
    lassign $entry buffer lead offset
    set pin [macro_clock_pin $buffer]
    set current [input_driver $buffer]
    set home [list [$buffer getLocation] [[$buffer getMaster] getName]]
    set estimate_now [expr {$estimate_mean - [lindex [clock_latency $pin slow] 1]}]
    set best [list $current [[$buffer getMaster] getName] $lead]
    lassign [[macro_clock_pin_iterm $buffer] getAvgXY] found x y
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate driver arrival
      if {$driver eq $current || [input_loads $driver] >= $max_clock_fanout} continue
      set box [$driver getBBox]
      set distance [expr {double(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / [$block getDbUnitsPerMicron]}]
      if {$distance > $macro_clock_reach} continue
      lappend ranked [list $driver [expr {abs($register_mean - $arrival - $offset - $lead_target) + $distance * 0.00005}]]
    }
    $buffer setDoNotTouch 0
    foreach try [lrange [lsort -real -index 1 $ranked] 0 [expr {$macro_clock_trials - 1}]] {
      set driver [lindex $try 0]
      place_at_driver $buffer $driver
      estimate_parasitics -placement
      foreach size $macro_clock_sizes {
        $buffer swapMaster [$db findMaster $size]
        set predicted [expr {$lead + ($estimate_mean - [lindex [clock_latency $pin slow] 1]) - $estimate_now}]
        if {abs($predicted - $lead_target) < abs([lindex $best 2] - $lead_target)} {
          set best [list $driver $size $predicted]
        }
      }
    }
    lassign $best driver size predicted
    if {$driver eq $current} {
      place_at_driver $buffer $current
      lassign $home location master
      $buffer setLocation {*}$location
      $buffer swapMaster [$db findMaster $master]
      puts [format "macro_lead: %s stays at %.3f ns, no feed of %d tried within %.0f um moves it nearer" \
        [get_full_name $pin] $lead [llength [lrange $ranked 0 [expr {$macro_clock_trials - 1}]]] $macro_clock_reach]
    } else {
      place_at_driver $buffer $driver
      $buffer swapMaster [$db findMaster $size]
      incr refed
      puts [format "macro_lead: %s fed from %s instead of %s as %s, lead %.3f ns predicted %.3f ns" \
        [get_full_name $pin] [$driver getName] [$current getName] $size $lead $predicted]
    }
    $buffer setDoNotTouch 1
    estimate_parasitics -placement
  }
  restore_parasitics
}

detailed_placement
foreach buffer [$block getInsts] {
  if {[string match macro_clock_* [$buffer getName]]} { $buffer setPlacementStatus FIRM }
}
set leads {}
foreach buffer [$block getInsts] {
  if {![string match macro_clock_* [$buffer getName]]} continue
  lappend leads [expr {$register_mean - [lindex [clock_latency [macro_clock_pin $buffer] slow] 1]}]
}
puts [format "macro_lead: %d clock buffers of SRAMs sized again, %d fed again, leads %.3f to %.3f ns as timed now" \
  $resized $refed [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
