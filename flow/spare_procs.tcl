# Registers, the core reset and the distance report of the spare islands (specification, section Spare cells).

proc spare_is_register {inst} {
  expr {[lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] >= 0}
}

# {x y control inst} in microns for every functional register: the spares' own flip-flops are left out. A register
# is a control register if its unit is one of spare_control_units and, in a unit of spare_control_narrow, its signal
# has at most spare_control_width registers (flags, counters, pointers, lane and slot fields, not data words).
proc spare_registers {block} {
  set found {}
  set widths {}
  foreach inst [$block getInsts] {
    if {![spare_is_register $inst] || [string match spare_* [$inst getName]]} continue
    set name [$inst getName]
    set signal ""
    if {[string range $name 0 [expr {[string length $::instance_prefix] - 1}]] eq $::instance_prefix} {
      regexp {^(u_[a-z0-9_]+\.[A-Za-z0-9_]+)} [string range $name [string length $::instance_prefix] end] -> signal
    }
    if {$signal ne ""} { dict incr widths $signal }
    lappend found [list $inst $signal]
  }
  set registers {}
  foreach item $found {
    lassign $item inst signal
    set control 0
    if {$signal ne ""} {
      set unit [lindex [split $signal .] 0]
      if {$unit in $::spare_control_units} {
        set control [expr {$unit ni $::spare_control_narrow || [dict get $widths $signal] <= $::spare_control_width}]
      }
    }
    set box [$inst getBBox]
    lappend registers [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]] $control $inst]
  }
  return $registers
}

# the net behind the stage scheduler's reset pins, past any buffers: the core reset that the reset tree is cut from
proc core_reset_net {block} {
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match "$::instance_prefix$::spare_reset_unit*" [$inst getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr roots [$net getName]
  }
  if {![dict size $roots]} {
    error "spares: no reset pin under $::spare_reset_unit"
  }
  set best ""
  dict for {name count} $roots {
    if {$best eq "" || $count > [dict get $roots $best]} { set best $name }
  }
  foreach driver [[$block findNet $best] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      error "spares: the reset pins under $::spare_reset_unit are tied"
    }
  }
  $block findNet $best
}

# islands as {name x y cells}, each at the centroid of its cells' centres
proc spare_islands {block} {
  set sums {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $sums $island]} {
      lassign [dict get $sums $island] sx sy n
      dict set sums $island [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    } else {
      dict set sums $island [list $x $y 1]
    }
  }
  set islands {}
  dict for {island sum} $sums {
    lassign $sum sx sy n
    lappend islands [list $island [expr {$sx / $n}] [expr {$sy / $n}] $n]
  }
  return $islands
}

# Cells by kind, and the straight-line distance from each register's centre to the nearest island's centroid, by
# class. Prints 'spares: beyond' lines for registers past the reach of their class and returns their number.
proc report_spares {block control_reach reach} {
  set kinds {}
  set ties 0
  set dont_touch 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict incr kinds [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} { incr dont_touch }
  }
  set total 0
  dict for {master count} $kinds {
    puts [format "spares: %-20s %5d" $master $count]
    incr total $count
  }
  set islands [spare_islands $block]
  puts "spares: $total cells in [llength $islands] islands, $dont_touch of them dont_touch"
  if {![llength $islands]} {
    puts "spares: beyond: no island"
    return 1
  }
  set beyond 0
  foreach class {1 0} label {control other} limit [list $control_reach $reach] {
    set worst 0.0
    set worst_name ""
    set sum 0.0
    set count 0
    foreach register [spare_registers $block] {
      lassign $register x y control inst
      if {$control != $class} continue
      set best 1e9
      foreach island $islands {
        set distance [expr {hypot([lindex $island 1] - $x, [lindex $island 2] - $y)}]
        if {$distance < $best} { set best $distance }
      }
      set sum [expr {$sum + $best}]
      incr count
      if {$best > $worst} {
        set worst $best
        set worst_name [$inst getName]
      }
      if {$best > $limit} {
        puts [format "spares: beyond: %s %.1f um from an island, over %.0f" [$inst getName] $best $limit]
        incr beyond
      }
    }
    if {$count} {
      puts [format "spares: %s registers %d, mean distance %.1f um, largest %.1f um (%s), reach %.0f um" \
        $label $count [expr {$sum / $count}] $worst $worst_name $limit]
    }
  }
  return $beyond
}
