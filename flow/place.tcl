set previous_stage pdn
source flow/open.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# tie cells, one per load, so that no tie net crosses the die
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

global_placement -timing_driven -routability_driven -density $placement_density

# Once the loads stand in their places, each tie cell is shared by up to tie_group_size loads that lie close. The
# fanout limit of 8 binds tie cells too.
source flow/tree_procs.tcl
set block [ord::get_db_block]
foreach {tie_master tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set net [[$inst findITerm $tie_pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [concat [iterm_location $iterm] [list $iterm]] }
    }
  }
  set groups [split_by_location $loads $tie_group_size]
  foreach tie [lrange $ties 0 [expr {[llength $groups] - 1}]] group $groups {
    set net [[$tie findITerm $tie_pin] getNet]
    foreach iterm $group { move_iterm $iterm $net }
    lassign [centroid $group] x y
    $tie setLocation $x $y
  }
  foreach tie [lrange $ties [llength $groups] end] {
    set net [[$tie findITerm $tie_pin] getNet]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "place: [llength $loads] loads of $tie_master on [llength $groups] cells"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/place.odb
write_def $build_dir/place.def
