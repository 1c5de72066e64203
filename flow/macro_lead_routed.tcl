# Leads of SRAM clock pins still outside the window on the routed design. Each round feeds every such buffer from its
# next candidate, routes and extracts the changed nets, and times each size of the buffer on that extraction; the
# best feed and size seen for each pin is routed at the end. A placement estimate misjudged these leads by up to
# 0.07 ns, which is more than the window is wide.
source flow/extract.tcl
lassign $macro_lead_target lead_low lead_high
set lead_target [mean $macro_lead_target]

proc lead_of {buffer} {
  expr {$::register_mean - [lindex [clock_latency [macro_clock_pin $buffer] slow] 1]}
}

proc outside {lead} {
  expr {$lead < $::lead_low || $lead > $::lead_high}
}

# the best size of a buffer where it stands, as timed now; the buffer keeps the size that it was routed with
proc best_size {buffer} {
  set routed [$buffer getMaster]
  set best {}
  foreach size $::macro_clock_sizes {
    $buffer swapMaster [$::db findMaster $size]
    set lead [lead_of $buffer]
    if {![llength $best] || abs($lead - $::lead_target) < abs([lindex $best 1] - $::lead_target)} {
      set best [list $size $lead]
    }
  }
  $buffer swapMaster $routed
  return $best
}

proc extract_now {} {
  extract_wires $::build_dir/macro_lead_trial.spef
  set ::parasitics $::build_dir/macro_lead_trial.spef
  load_parasitics
  set ::register_mean [register_mean clk slow]
}

# Feed each buffer from the driver given, beside it or at the place and size given, legalize the buffers alone and
# route the nets that they touch. The output is joined again so that the incremental router takes its net as changed
# even where the buffer keeps its place and size.
proc feed_and_route {feeds} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set touched {}
  dict for {buffer feed} $feeds {
    lassign $feed driver location size
    lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
    $buffer setDoNotTouch 0
    $buffer setPlacementStatus PLACED
    if {$size ne ""} { $buffer swapMaster [$::db findMaster $size] }
    place_at_driver $buffer $driver
    if {[llength $location]} { $buffer setLocation {*}$location }
    set output [$buffer findITerm X]
    set output_net [$output getNet]
    $output disconnect
    $output connect $output_net
    lappend touched [[$buffer findITerm A] getNet]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $feeds $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  dict for {buffer feed} $feeds {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
  }
  foreach net [lsort -unique $touched] {
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/macro_lead_violations.rpt -verbose 0
  extract_now
}

extract_now
set buffers [lmap inst [$block getInsts] { if {[string match macro_clock_* [$inst getName]]} { set inst } else continue }]

# candidates: free-running tree buffers of clk with a spare load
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

# the present feed and its best size first
set best [dict create]
set ranked [dict create]
foreach buffer $buffers {
  set routed [lead_of $buffer]
  if {![outside $routed]} continue
  set driver [input_driver $buffer]
  set offset [expr {$register_mean - $routed - [lindex [clock_latency [get_pins [$driver getName]/X] slow] 1]}]
  $buffer setDoNotTouch 0
  lassign [best_size $buffer] size lead
  $buffer setDoNotTouch 1
  dict set best $buffer [list $driver $size $lead [$buffer getLocation]]
  lassign [[macro_clock_pin_iterm $buffer] getAvgXY] found x y
  set order {}
  foreach candidate $candidates {
    lassign $candidate other arrival
    if {$other eq $driver} continue
    set box [$other getBBox]
    set distance [micron [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
    if {$distance > $macro_clock_reach} continue
    lappend order [list $other [expr {abs($register_mean - $arrival - $offset - $lead_target) + $distance * 0.00005}]]
  }
  dict set ranked $buffer [lmap entry [lrange [lsort -real -index 1 $order] 0 [expr {$macro_lead_routed_rounds - 1}]] { lindex $entry 0 }]
  puts [format "macro_lead_routed: %s at %.3f ns as routed, %.3f ns at its best size %s" \
    [get_full_name [macro_clock_pin $buffer]] $routed $lead $size]
}

# rounds of routed trials for the pins that no size brings in
for {set round 0} {$round < $macro_lead_routed_rounds} {incr round} {
  set feeds [dict create]
  # a driver's spare loads are shared by the pins that take it in the same round
  set claimed [dict create]
  dict for {buffer entry} $best {
    if {![outside [lindex $entry 2]]} continue
    set driver [lindex [dict get $ranked $buffer] $round]
    if {$driver eq ""} continue
    set taken [expr {[dict exists $claimed $driver] ? [dict get $claimed $driver] : 0}]
    if {[input_loads $driver] + $taken >= $max_clock_fanout} continue
    dict incr claimed $driver
    dict set feeds $buffer [list $driver {}]
  }
  if {![dict size $feeds]} break
  feed_and_route $feeds
  dict for {buffer feed} $feeds {
    set driver [lindex $feed 0]
    $buffer setDoNotTouch 0
    lassign [best_size $buffer] size lead
    $buffer setDoNotTouch 1
    if {abs($lead - $lead_target) < abs([lindex [dict get $best $buffer] 2] - $lead_target)} {
      dict set best $buffer [list $driver $size $lead [$buffer getLocation]]
    }
    puts [format "macro_lead_routed: round %d, %s from %s as %s, %.3f ns" \
      [expr {$round + 1}] [get_full_name [macro_clock_pin $buffer]] [$driver getName] $size $lead]
  }
}

# the best of each pin, routed
# Two pins whose best feeds are one driver may not take more than its spare loads: a pin that finds its best driver
# full keeps the feed that it has now, which the rounds kept within the fanout limit.
set feeds [dict create]
set claimed [dict create]
dict for {buffer entry} $best {
  lassign $entry driver size lead location
  set present [input_driver $buffer]
  if {$driver ne $present} {
    set taken [expr {[dict exists $claimed $driver] ? [dict get $claimed $driver] : 0}]
    if {[input_loads $driver] + $taken >= $max_clock_fanout} {
      puts [format "macro_lead_routed: %s keeps %s, since %s has no spare load left" \
        [get_full_name [macro_clock_pin $buffer]] [$present getName] [$driver getName]]
      continue
    }
    dict incr claimed $driver
  }
  dict set feeds $buffer [list $driver $location $size]
}
if {[dict size $feeds]} {
  feed_and_route $feeds
}
set leads [lmap buffer $buffers { lead_of $buffer }]
set missed [llength [lmap lead $leads { if {[outside $lead]} { set lead } else continue }]]
puts [format "macro_lead_routed: %d pins tried in up to %d rounds, leads %.3f to %.3f ns on the extraction, %d outside %.2f to %.2f ns" \
  [dict size $best] $macro_lead_routed_rounds [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $missed $lead_low $lead_high]
