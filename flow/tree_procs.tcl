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

# Groups grow from the register furthest from the centroid of those left, by its nearest neighbours, while the half
# perimeter stays within span. Halving at the median instead left a third of the copies with one or two registers.
proc group_by_span {members size span} {
  set groups {}
  while {[llength $members]} {
    set center [centroid [lmap member $members { lindex $member 2 }]]
    set seed [lindex [lsort -real -decreasing -index 3 [lmap member $members {
      list {*}$member [expr {abs([lindex $member 0] - [lindex $center 0]) + abs([lindex $member 1] - [lindex $center 1])}]
    }]] 0]
    set ranked [lsort -real -index 3 [lmap member $members {
      list {*}$member [expr {abs([lindex $member 0] - [lindex $seed 0]) + abs([lindex $member 1] - [lindex $seed 1])}]
    }]]
    lassign [lrange $seed 0 1] x0 y0
    lassign [lrange $seed 0 1] x1 y1
    set group {}
    set members {}
    foreach member $ranked {
      lassign $member x y item
      set width [expr {max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
      if {[llength $group] < $size && $width <= $span} {
        lappend group $item
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
      } else {
        lappend members [list $x $y $item]
      }
    }
    lappend groups $group
  }
  return $groups
}
