# Each macro's clock pin gets a buffer of its own, fed from the tree net whose arrival makes the pin lead the registers'
# mean by the target. The buffer stands at that net's driver, so that the net carries no long stub. Each pass learns
# the buffer's and wire's delay from the last, and the last pass takes the best feed found.
source flow/report_procs.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [register_mean clk slow]
set lead_target [mean $macro_lead_target]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_trunk_* [$inst getName]]} continue
  set output_net [[$inst findITerm X] getNet]
  if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} continue
  set arrival [clock_latency [get_pins [$inst getName]/X] slow]
  if {[lindex $arrival 0] ne "clk" || ![free_running_buffer $inst]} continue
  set loads [llength [lmap iterm [$output_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
  lappend candidates [list $inst [lindex $arrival 1]]
  set spare_fanout($inst) [expr {$max_clock_fanout - $loads}]
}

set macro_master [$db findMaster $macro_clock_buffer]
set feeds {}
set index 0
foreach iterm $macro_clock_pins {
  set buffer [odb::dbInst_create $block $macro_master "macro_clock_$index"]
  set net [odb::dbNet_create $block "macro_clock_${index}_out"]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lappend feeds [list $buffer $iterm $macro_buffer_delay {}]
  incr index
}

proc feed {buffer driver} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [[$driver findITerm X] getNet]
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
}

for {set pass 1} {$pass <= $macro_clock_passes} {incr pass} {
  set last [expr {$pass == $macro_clock_passes}]
  set chosen {}
  array unset taken
  foreach entry $feeds {
    lassign $entry buffer iterm offset tried
    if {$last} {
      set best ""
      foreach try [lsort -real -index 1 [lmap try $tried { list [lindex $try 0] [expr {abs([lindex $try 1] - $lead_target)}] }]] {
        set driver [lindex $try 0]
        if {[incr taken($driver) 0] < $spare_fanout($driver)} {
          set best $driver
          break
        }
      }
    } else {
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_cost 1e30
      foreach candidate $candidates {
        lassign $candidate driver latency
        set box [$driver getBBox]
        set distance [micron [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
        if {$distance > $macro_clock_reach || [incr taken($driver) 0] >= $spare_fanout($driver)} continue
        set cost [expr {abs($register_mean - $latency - $offset - $lead_target) + $distance * 0.00005}]
        if {$cost < $best_cost} {
          set best $driver
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      error "macro_clock: no tree buffer with a spare load within $macro_clock_reach um of [[$iterm getInst] getName]"
    }
    incr taken($best)
    feed $buffer $best
    lappend chosen [list $buffer $iterm $best $tried]
  }
  detailed_placement
  estimate_parasitics -placement
  set feeds {}
  foreach entry $chosen {
    lassign $entry buffer iterm driver tried
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [lindex [clock_latency $pin slow] 1]
    set offset [expr {$arrival - [lindex [clock_latency [get_pins [$driver getName]/X] slow] 1]}]
    lappend tried [list $driver [expr {$register_mean - $arrival}]]
    lappend feeds [list $buffer $iterm $offset $tried]
  }
}

# The last word goes to trial: the best candidates by the learned offset are fed in turn and timed with each size of
# the buffer, and the nearest lead kept. No feed takes a load beyond the fanout limit.
proc feeding_driver {buffer} {
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

array unset taken
foreach entry $feeds {
  incr taken([feeding_driver [lindex $entry 0]])
}
foreach entry $feeds {
  lassign $entry buffer iterm offset
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set current [feeding_driver $buffer]
  set best [list $current 1e30 [[$buffer getMaster] getName]]
  foreach size $macro_clock_sizes {
    $buffer swapMaster [$db findMaster $size]
    set miss [expr {abs($register_mean - [lindex [clock_latency $pin slow] 1] - $lead_target)}]
    if {$miss < [lindex $best 1]} { set best [list $current $miss $size] }
  }
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate driver latency
    if {$driver eq $current} continue
    set box [$driver getBBox]
    set distance [micron [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
    if {$distance > $macro_clock_reach || [incr taken($driver) 0] >= $spare_fanout($driver)} continue
    lappend ranked [list $driver [expr {abs($register_mean - $latency - $offset - $lead_target) + $distance * 0.00005}]]
  }
  foreach try [lrange [lsort -real -index 1 $ranked] 0 [expr {$macro_clock_trials - 1}]] {
    set driver [lindex $try 0]
    feed $buffer $driver
    estimate_parasitics -placement
    foreach size $macro_clock_sizes {
      $buffer swapMaster [$db findMaster $size]
      set miss [expr {abs($register_mean - [lindex [clock_latency $pin slow] 1] - $lead_target)}]
      if {$miss < [lindex $best 1]} { set best [list $driver $miss $size] }
    }
  }
  feed $buffer [lindex $best 0]
  $buffer swapMaster [$db findMaster [lindex $best 2]]
  incr taken($current) -1
  incr taken([lindex $best 0])
}
detailed_placement
estimate_parasitics -placement

set macro_lead_parasitics placement
source flow/macro_lead.tcl
set_dont_touch [get_cells macro_clock_*]
