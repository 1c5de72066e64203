source flow/tree_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# the macros' clock pins leave the tree until it is built, and then get buffers of their own
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock_trunk: [llength $macro_clock_pins] macro clock pins held back"

# tap beside the regeneration sums, on the south side nearest the middle of the registers
set regeneration_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match ${instance_prefix}u_regeneration_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend regeneration_box [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  }
}
set regeneration_x0 [tcl::mathfunc::min {*}[lmap box $regeneration_box { lindex $box 0 }]]
set regeneration_y0 [tcl::mathfunc::min {*}[lmap box $regeneration_box { lindex $box 1 }]]
set regeneration_x1 [tcl::mathfunc::max {*}[lmap box $regeneration_box { lindex $box 2 }]]
set sum_x 0.0
set count 0
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    set sum_x [expr {$sum_x + [micron $x]}]
    incr count
  }
}
set tap_x [expr {min(max($sum_x / $count, $regeneration_x0), $regeneration_x1)}]
set tap_y [expr {$regeneration_y0 - 2 * $macro_halo}]

# trunk of buf_16 from the clock pin, north along the west edge and east to the tap, a buffer every trunk_spacing
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [micron [$port_box xMin]]
set port_y [micron [$port_box yMax]]
set corner_x [expr {$port_x + 20.0}]
set path_length [expr {($tap_y - $port_y) + ($tap_x - $corner_x)}]
set stops [list [list $corner_x [expr {$port_y + 15.0}]]]
for {set distance $trunk_spacing} {$distance < $path_length - 0.5 * $trunk_spacing} {set distance [expr {$distance + $trunk_spacing}]} {
  if {$distance < $tap_y - $port_y} {
    lappend stops [list $corner_x [expr {$port_y + $distance}]]
  } else {
    lappend stops [list [expr {$corner_x + $distance - ($tap_y - $port_y)}] $tap_y]
  }
}
lappend stops [list $tap_x $tap_y]

set trunk_master [$db findMaster $trunk_buffer]
set input_net $clock_net
set trunk_nets {}
set index 0
foreach stop $stops {
  lassign $stop x y
  set name "clock_trunk_$index"
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set input_net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm X] connect $input_net
  lappend trunk_nets $input_net
  incr index
}
set tap_net $input_net
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] eq "clock_trunk_0"} continue
  move_iterm $iterm $tap_net
}

# The tap feeds one buf_16 branch for each share of its loads, cut by location and placed at their centroid. The tree
# builder then grows a tree from each branch, and no longer spends its top levels halving the whole core.
set members [lmap iterm [$tap_net getITerms] { if {[$iterm isInputSignal]} { concat [iterm_location $iterm] [list $iterm] } else continue }]
set index 0
foreach group [split_by_location $members [expr {([llength $members] + $clock_branches - 1) / $clock_branches}]] {
  set name "clock_trunk_branch_$index"
  set buffer [odb::dbInst_create $block $trunk_master $name]
  [$buffer findITerm A] connect $tap_net
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm X] connect $net
  foreach iterm $group { move_iterm $iterm $net }
  lassign [centroid $group] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "clock_trunk: %s at %.1f %.1f" [$inst getName] [micron [$box xMin]] [micron [$box yMin]]]
  }
}

# trunk wires at double width and spacing, on Metal4 and Metal5 as clock nets that reach no register or macro
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $clock_net] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal $signal_layers -clock $trunk_layers

# The trunk and its branches are marked dont_touch, so that the tree builder keeps them as placed.
set_dont_touch [get_cells clock_trunk_*]
set_dont_touch [get_nets [concat [list [$clock_net getName]] [lmap net $trunk_nets { $net getName }]]]
