# Late registers of clk, on the routed wires. Where every register below a tree buffer arrives later than the
# registers' mean by more than clock_late_margin, that buffer is sized up one step, the highest such buffer on each
# branch first. The wires stay as routed, so each round is timed on the extracted parasitics; a resized buffer's
# nets are routed again by the ECO stage.
source flow/report_procs.tcl

proc tree_buffer {inst} {
  set name [$inst getName]
  expr {[string match clkbuf_* $name] && [[$inst getMaster] getName] in $::clock_balance_sizes}
}

# the tree buffer that drives a clock pin, or ""
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} { return [$driver getInst] }
  }
  return ""
}

set clock_balance_resized 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set mean [register_mean clk slow]
  # registers below each tree buffer, late or not
  array unset below
  array unset late_below
  array unset parent
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} continue
    set arrival [clock_latency $pin slow]
    if {[lindex $arrival 0] ne "clk"} continue
    set late [expr {[lindex $arrival 1] > $mean + $clock_late_margin}]
    set iterm [sta::sta_to_db_pin $pin]
    set child ""
    set inst [clock_driver $iterm]
    while {$inst ne "" && [tree_buffer $inst]} {
      incr below($inst)
      incr late_below($inst) $late
      if {$child ne ""} { set parent($child) $inst }
      set child $inst
      set inst [clock_driver [$inst findITerm A]]
    }
  }
  set picked {}
  foreach inst [array names below] {
    if {$late_below($inst) < $below($inst)} continue
    if {[info exists parent($inst)] && $late_below($parent($inst)) == $below($parent($inst))} continue
    lappend picked $inst
  }
  set resized 0
  foreach inst $picked {
    set sizes $clock_balance_sizes
    set index [lsearch $sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
    $inst setPlacementStatus PLACED
    incr resized
  }
  incr clock_balance_resized $resized
  puts [format "clock_balance: round %d, register mean %.3f ns, %d tree buffers sized up" $round $mean $resized]
  if {!$resized} break
}
