proc micron {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Members are {x y item}. They are cut at the median of the wider side, in proportion to the groups that each side
# gets, until no group holds more than size.
proc split_by_location {members size} {
  set count [llength $members]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} { return [list [lmap member $members { lindex $member 2 }]] }
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set members [lsort -real -index $axis $members]
  set low_groups [expr {$groups / 2}]
  set cut [expr {round(double($count) * $low_groups / $groups)}]
  concat [split_by_location [lrange $members 0 [expr {$cut - 1}]] $size] [split_by_location [lrange $members $cut end] $size]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
}

proc move_iterm {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Groups of split_by_location, each cut again at the median of its wider side until its sinks lie within span
# (half perimeter, in database units).
proc split_by_span {members size span} {
  set groups {}
  foreach group [split_by_location $members $size] {
    set items [lmap member $members { if {[lindex $member 2] in $group} { set member } else continue }]
    lappend groups {*}[split_group_by_span $items $span]
  }
  return $groups
}

proc split_group_by_span {members span} {
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= 1 || $width + $height <= $span} {
    return [list [lmap member $members { lindex $member 2 }]]
  }
  set members [lsort -real -index [expr {$width >= $height ? 0 : 1}] $members]
  set cut [expr {[llength $members] / 2}]
  concat [split_group_by_span [lrange $members 0 [expr {$cut - 1}]] $span] \
    [split_group_by_span [lrange $members $cut end] $span]
}
