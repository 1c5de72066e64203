set previous_stage scan_stitch
source flow/open.tcl

source flow/reset_tree.tcl
source flow/port_buffers.tcl

# Clock gates are copied until each drives at most gate_group_size registers within gate_group_span.
# The tree builder puts one buffer behind every gate, which then is the gate's leaf.
set copies 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set members [lmap iterm $sinks { concat [iterm_location $iterm] [list $iterm] }]
  set groups [group_by_span $members $gate_group_size [expr {$gate_group_span * [$block getDbUnitsPerMicron]}]]
  if {[llength $groups] <= 1} continue
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_copy_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    foreach iterm $group { move_iterm $iterm $net }
    lassign [centroid $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  lassign [centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
}
puts "cts: $copies copies of clock gates"

source flow/clock_trunk.tcl

# tree below the tap, with the Liberty fanout limit of 8 at the leaves
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_buffer $cts_leaf_buffer {*}$cts_tool_options

# clock gates and the reset tree have new loads, so their nets are buffered again
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
foreach net $tree_nets { $net setDoNotTouch 1 }

source flow/macro_clock.tcl

# budgets of the ports follow the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# one delay cell on each data and address pin of an SRAM, in the cell band in front of its pin edge
set delay_cells 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || ![regexp $sram_hold_pins [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    lassign [iterm_location $iterm] x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[micron [$box yMin]] - $macro_halo - 4.0}]
    } else {
      set y [expr {[micron [$box yMax]] + $macro_halo + 4.0}]
    }
    insert_buffer -buffer_cell $sram_hold_cell -load_pins [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] \
      -location [list [micron $x] $y] -buffer_name "sram_hold_$delay_cells" -net_name "sram_hold_${delay_cells}_in"
    incr delay_cells
  }
}
puts "cts: $delay_cells delay cells at SRAM inputs"
detailed_placement

# setup, then hold with a margin that the SRAMs' long hold times need
estimate_parasitics -placement
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
set parasitics placement
source flow/report_procs.tcl
source flow/shift_hold.tcl
detailed_placement
check_placement

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/clock_report.tcl
source flow/timing_report.tcl

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
