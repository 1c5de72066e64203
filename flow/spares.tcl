set previous_stage place
source flow/open.tcl
source flow/tree_procs.tcl
source flow/spare_procs.tcl

# Spare cells for metal-only changes (specification, section Spare cells). After the first global placement every
# register stands near its final place, so the islands are placed by querying the registers' locations: first so that
# every register of the control units lies within spare_control_reach of an island, then every register within
# spare_reach, and the islands left to the plan go where the control registers lie furthest from one.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# registers where legalization puts them, out of the macros' halos
detailed_placement
set registers [spare_registers $block]
set control_count [llength [lsearch -all -index 2 $registers 1]]
puts "spares: [llength $registers] registers, $control_count of them in control units"
if {!$control_count} {
  error "spares: no register matches the control units' names"
}

# places where an island may stand: inside the core, and off every macro and its halo by half an island and more
set core [$block getCoreArea]
set core_box [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]]
lassign $spare_clearance clearance_x clearance_y
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocked [list \
    [expr {[micron [$box xMin]] - $macro_halo - $clearance_x}] [expr {[micron [$box yMin]] - $macro_halo - $clearance_y}] \
    [expr {[micron [$box xMax]] + $macro_halo + $clearance_x}] [expr {[micron [$box yMax]] + $macro_halo + $clearance_y}]]
}

proc place_is_free {x y} {
  lassign $::core_box x0 y0 x1 y1
  if {$x < $x0 + $::clearance_x || $x > $x1 - $::clearance_x || $y < $y0 + $::clearance_y || $y > $y1 - $::clearance_y} { return 0 }
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 0 }
  }
  return 1
}

# the place itself if free, else the nearest free point on rings of growing radius around it, 5 um apart
proc legal_place {x y} {
  if {[place_is_free $x $y]} { return [list $x $y] }
  for {set radius 5.0} {$radius <= 1000.0} {set radius [expr {$radius + 5.0}]} {
    set steps [expr {max(16, int(ceil(2 * 3.14159265 * $radius / 5.0)))}]
    for {set step 0} {$step < $steps} {incr step} {
      set angle [expr {2 * 3.14159265 * $step / $steps}]
      set px [expr {$x + $radius * cos($angle)}]
      set py [expr {$y + $radius * sin($angle)}]
      if {[place_is_free $px $py]} { return [list $px $py] }
    }
  }
  error "spares: no place for an island near $x $y"
}

# distance from every register to its nearest island, kept up to date as islands are added
set nearest [lrepeat [llength $registers] 1e9]
set islands {}
proc add_island {x y} {
  lassign [legal_place $x $y] x y
  lappend ::islands [list $x $y]
  set index 0
  foreach register $::registers {
    lassign $register rx ry
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < [lindex $::nearest $index]} { lset ::nearest $index $distance }
    incr index
  }
  list $x $y
}

# Cover: the westmost register beyond reach seeds an island at the centroid of those beyond reach around it, or at
# its own place if the centroid, once legal, leaves it beyond reach.
proc cover {only_control reach} {
  set added 0
  while {1} {
    set seed ""
    set index 0
    foreach register $::registers {
      if {(!$only_control || [lindex $register 2]) && [lindex $::nearest $index] > $reach} {
        if {$seed eq "" || [lindex $register 0] < [lindex $seed 0]} { set seed $register }
      }
      incr index
    }
    if {$seed eq ""} { return $added }
    lassign $seed sx sy
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set index 0
    foreach register $::registers {
      lassign $register rx ry control
      if {(!$only_control || $control) && [lindex $::nearest $index] > $reach && hypot($rx - $sx, $ry - $sy) <= $reach} {
        set sum_x [expr {$sum_x + $rx}]
        set sum_y [expr {$sum_y + $ry}]
        incr count
      }
      incr index
    }
    lassign [legal_place [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
    if {hypot($x - $sx, $y - $sy) > $reach} {
      set x $sx
      set y $sy
    }
    lassign [add_island $x $y] x y
    if {hypot($x - $sx, $y - $sy) > $reach} {
      error [format "spares: %s at %.1f %.1f: the nearest place for an island is %.1f %.1f" [[lindex $seed 3] getName] $sx $sy $x $y]
    }
    incr added
    if {[llength $::islands] > 4 * $::spare_islands} {
      error "spares: over [expr {4 * $::spare_islands}] islands and registers still beyond reach"
    }
  }
}

set by_control [cover 1 [expr {$spare_control_reach - $spare_allowance}]]
set by_all [cover 0 [expr {$spare_reach - $spare_allowance}]]
set by_plan 0
while {[llength $islands] < $spare_islands} {
  set far -1.0
  set index 0
  foreach register $registers {
    if {[lindex $register 2] && [lindex $nearest $index] > $far} {
      set far [lindex $nearest $index]
      set spot $register
    }
    incr index
  }
  add_island [lindex $spot 0] [lindex $spot 1]
  incr by_plan
}
puts "spares: [llength $islands] islands, $by_control for control registers, $by_all for the others, $by_plan where control registers lay furthest"

# the islands' cells, each island's logic inputs and flip-flop data on tie cells of its own
set clock_net [[$block findBTerm clk] getNet]
set reset_net [core_reset_net $block]
puts "spares: flip-flops on [$clock_net getName], reset from [$reset_net getName]"

set index 0
set cells 0
set flops 0
foreach island $islands {
  lassign $island x y
  set prefix "spare_${index}"
  # The scan enable comes from the net of the nearest register's: the timing-driven placement has already buffered
  # scan_en, and repair leaves the port's own net alone while it is under case analysis.
  set best 1e9
  foreach register $registers {
    set distance [expr {hypot([lindex $register 0] - $x, [lindex $register 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set scan_enable [[[lindex $register 3] findITerm SCE] getNet]
    }
  }
  set members {}
  foreach {kind master count} $spare_island {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_$n"]
      if {$inst eq "NULL"} { error "spares: no cell $master" }
      lappend members $inst
    }
  }
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[$inst findITerm SCE] ne "NULL"} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          RESET_B { $iterm connect $reset_net }
          SCE { $iterm connect $scan_enable }
          D { lappend inputs $iterm }
          SCD {}
          default { error "spares: pin $pin of [$inst getName]" }
        }
      } else {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $max_clock_fanout} {
    set n [llength $ties]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] "${prefix}_tie_$n"]
    set net [odb::dbNet_create $block "${prefix}_tie_${n}_lo"]
    [$tie findITerm $spare_tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $max_clock_fanout - 1}]] { $iterm connect $net }
    $net setDoNotTouch 1
    lappend ties $tie
  }
  # two rows of cells about the island's place, for legalization to settle
  set row_height [expr {round(3.78 * $dbu)}]
  set all [concat $members $ties]
  set half [expr {([llength $all] + 1) / 2}]
  foreach part [list [lrange $all 0 [expr {$half - 1}]] [lrange $all $half end]] offset {0 1} {
    set width 0
    foreach inst $part { incr width [[$inst getMaster] getWidth] }
    set cx [expr {round($x * $dbu) - $width / 2}]
    foreach inst $part {
      $inst setLocation $cx [expr {round($y * $dbu) + ($offset - 1) * $row_height}]
      $inst setPlacementStatus PLACED
      incr cx [[$inst getMaster] getWidth]
    }
  }
  # logic and ties keep their ties; flip-flops stay free for the clock and reset trees and scan
  foreach inst $all {
    if {[$inst findITerm SCE] eq "NULL"} {
      $inst setDoNotTouch 1
    } else {
      incr flops
    }
  }
  incr cells [llength $all]
  incr index
}
puts "spares: $cells cells in [llength $islands] islands, $flops flip-flops"
source flow/supplies.tcl
if {[report_spares $block $spare_control_reach $spare_reach]} {
  error "spares: registers beyond reach of an island"
}

write_db $build_dir/spares.odb
write_def $build_dir/spares.def
