source flow/tree_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# root of a reset pin: the first driver behind it that is no buffer
proc reset_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# buffers and loads behind a root net
proc reset_fanout {net} {
  set buffers {}
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend buffers $inst
          lappend next [[output_iterm $inst] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  list $buffers $loads
}

# reset nets with more loads than one leaf takes, by their root
set roots {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set root [reset_root [$iterm getNet]]
  set tied 0
  foreach driver [$root getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
  }
  if {$tied} continue
  dict incr roots [$root getName]
}

# The repair chained up to 27 buffers on the core reset, which then missed the 7.0 ns bound in shift. Each root with
# more loads than a leaf takes gets a tree of equal depth instead, cut by location into groups of reset_cluster_size.
set tree_nets {}
set tree_buffers {}
foreach root_name [dict keys $roots] {
  if {[dict get $roots $root_name] <= $reset_cluster_size} continue
  set root [$block findNet $root_name]
  lassign [reset_fanout $root] buffers loads
  foreach iterm $loads { move_iterm $iterm $root }
  foreach buffer $buffers {
    set net [[output_iterm $buffer] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }

  set level 0
  set nodes $loads
  while {[llength $nodes] > 1} {
    set members [lmap iterm $nodes { concat [iterm_location $iterm] [list $iterm] }]
    set master [$db findMaster [lindex $reset_buffers [expr {min($level, [llength $reset_buffers] - 1)}]]]
    set next {}
    set index 0
    foreach group [split_by_location $members $reset_cluster_size] {
      set name "reset_tree_[$root getId]_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm X] connect $net
      foreach iterm $group { move_iterm $iterm $net }
      lassign [centroid $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree_buffers $buffer
      lappend next [$buffer findITerm A]
      lappend tree_nets $net
      incr index
    }
    set nodes $next
    incr level
  }
  move_iterm [lindex $nodes 0] $root

  # the top buffer stands by the root's driver, so that the long wires hang on the strongest cell
  set top [[lindex $nodes 0] getInst]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { $top setLocation {*}[iterm_location $iterm] }
  }
  puts "reset_tree: $root_name, [llength $loads] loads, [llength $buffers] buffers replaced by $level levels"
}
detailed_placement

# Repair sized the tree's buffers down where recovery had slack and then chained slew buffers on their long nets, up
# to 30 in series. The tree is built to the limits instead and kept as built.
foreach buffer $tree_buffers { $buffer setDoNotTouch 1 }
foreach net $tree_nets { $net setDoNotTouch 1 }

# The upper levels run for hundreds of microns beside switching wires, which coupled up to 0.7 of the supply onto
# them. They get twice the spacing.
create_ndr -name reset_tree -spacing *2
foreach net $tree_nets {
  if {[regexp {^reset_tree_\d+_([1-9]\d*)_\d+_out$} [$net getName]]} { assign_ndr -ndr reset_tree -net [$net getName] }
}
