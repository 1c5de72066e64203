set previous_stage scan_stitch
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc micron {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# the macros' clock pins leave the tree until it is built, and then get buffers of their own
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts_trial: [llength $macro_clock_pins] macro clock pins held back"

# tap beside the regeneration sums, on the south side nearest the middle of the registers
set regeneration_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_regeneration_* [$inst getName]]} {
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
  $iterm disconnect
  $iterm connect $tap_net
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "cts_trial: %s at %.1f %.1f" [$inst getName] [micron [$box xMin]] [micron [$box yMin]]]
  }
}

# trunk wires at double width and spacing, on Metal4 and Metal5 as clock nets that reach no register or macro
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $clock_net] [lrange $trunk_nets 0 end-1]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal $signal_layers -clock $trunk_layers

# tree below the tap, with the Liberty fanout limit of 8 at the leaves. The trunk is marked dont_touch, so that the tree
# builder keeps it as placed.
set_dont_touch [get_cells clock_trunk_*]
set_dont_touch [get_nets [concat [list [$clock_net getName]] [lmap net [lrange $trunk_nets 0 end-1] { $net getName }]]]
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size {*}$cts_tool_options

# the tree builder moves clock gates toward their registers, so their enables are buffered again
estimate_parasitics -placement
repair_design
detailed_placement

# Each macro's clock pin gets a buffer of its own, fed from the tree net whose arrival makes the pin lead the registers'
# mean by the target. The buffer stands at that net's driver, so that the net carries no long stub. Each pass learns
# the buffer's and wire's delay from the last, and the last pass takes the best feed found.
source flow/report_procs.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latencies {}
foreach pin [all_registers -clock_pins] {
  set arrival [clock_latency $pin slow]
  if {[lindex $arrival 0] eq "clk"} { lappend register_latencies [lindex $arrival 1] }
}
set register_mean [mean $register_latencies]
set lead_target [mean $macro_lead_target]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clock_trunk_* [$inst getName]]} continue
  set output_net [[$inst findITerm X] getNet]
  if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} continue
  set arrival [clock_latency [get_pins [$inst getName]/X] slow]
  if {[lindex $arrival 0] ne "clk"} continue
  lappend candidates [list $inst [lindex $arrival 1]]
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
  foreach entry $feeds {
    lassign $entry buffer iterm offset tried
    if {$last} {
      set best [lindex [lsort -real -index 1 [lmap try $tried { list [lindex $try 0] [expr {abs([lindex $try 1] - $lead_target)}] }]] 0 0]
    } else {
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_cost 1e30
      foreach candidate $candidates {
        lassign $candidate driver latency
        set box [$driver getBBox]
        set distance [micron [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
        if {$distance > $macro_clock_reach} continue
        set cost [expr {abs($register_mean - $latency - $offset - $lead_target) + $distance * 0.00005}]
        if {$cost < $best_cost} {
          set best $driver
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        error "cts_trial: no tree buffer within $macro_clock_reach um of [[$iterm getInst] getName]"
      }
    }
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

set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
source flow/clock_report.tcl
source flow/timing_report.tcl

# congestion of the trial, by global routing
global_route -allow_congestion -congestion_report_file $build_dir/cts_trial_congestion.rpt

write_db $build_dir/cts_trial.odb
write_def $build_dir/cts_trial.def
