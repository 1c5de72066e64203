set previous_stage final/$::env(TOP)
source flow/open.tcl
source flow/tree_procs.tcl
source flow/spare_procs.tcl

# The routed layout's spare islands against the plan (specification, section Spare cells): their count and cells,
# ties, dont_touch, the flip-flops' clock, reset and scan pins, and every register's distance to an island.
set block [ord::get_db_block]
set control_reach $spare_control_reach
set reach $spare_reach
# tighter reaches, for the report's own test only
if {[info exists ::env(SPARE_REACH_TEST)]} {
  lassign $::env(SPARE_REACH_TEST) control_reach reach
}
set failed [report_spares $block $control_reach $reach]

set islands [spare_islands $block]
set expected_cells 0
foreach {kind master count} $spare_island { incr expected_cells $count }
if {[llength $islands] != $spare_islands} {
  puts "spare_report: FAIL [llength $islands] islands, the plan has $spare_islands"
  incr failed
}
set scan_masters [dict values $scan_twins]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> island]} continue
  set master [[$inst getMaster] getName]
  set flop [expr {$master in $scan_masters}]
  if {$flop == [$inst isDoNotTouch]} {
    puts "spare_report: FAIL [$inst getName] is [expr {[$inst isDoNotTouch] ? {} : {not }}]dont_touch"
    incr failed
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      # logic outputs stay open, a flip-flop's output is on its chain and a tie's output on its island's inputs
      if {!$flop && ![string match sg13g2_tie* $master] && $net ne "NULL"} {
        puts "spare_report: FAIL [$inst getName]/$pin drives [$net getName]"
        incr failed
      }
      if {$flop && $net eq "NULL"} {
        puts "spare_report: FAIL [$inst getName]/$pin is on no chain"
        incr failed
      }
      continue
    }
    if {$net eq "NULL"} {
      puts "spare_report: FAIL [$inst getName]/$pin is open"
      incr failed
      continue
    }
    if {$flop && $pin ne "D"} continue
    set tie ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { set tie [[$driver getInst] getName] }
    }
    if {![string match ${island}_tie_* $tie]} {
      puts "spare_report: FAIL [$inst getName]/$pin is on [$net getName], not a tie of $island"
      incr failed
    }
  }
  if {$flop} {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_driver ""
    if {$clock_net ne "NULL"} {
      foreach driver [$clock_net getITerms] {
        if {[$driver isOutputSignal]} { set clock_driver [[$driver getInst] getMaster] }
      }
    }
    if {$clock_driver eq "" || [string match sg13g2_tie* [$clock_driver getName]]} {
      puts "spare_report: FAIL [$inst getName] has no clock"
      incr failed
    }
  }
}
if {$failed} {
  error "spare_report: $failed findings"
}
puts "spare_report: PASS [llength $islands] islands of $expected_cells cells and their ties, within the plan"
