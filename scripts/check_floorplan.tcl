source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/scan_stitch.def"}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$build_dir/scan_insert.def"}]

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "check_floorplan: PASS $what"
  } else {
    puts "check_floorplan: FAIL $what"
    incr ::failures
  }
}

proc micron {value} { expr {double($value) / $::dbu} }

proc master_area {master} {
  expr {[micron [$master getWidth]] * [micron [$master getHeight]]}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# utilization at the floorplan, scan flops included, from the floorplan's component list
set handle [open $floorplan_def]
set in_components 0
set cell_area 0.0
set macro_area 0.0
while {[gets $handle line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "check_floorplan: $master_name of $floorplan_def is in no LEF"
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
}
close $handle
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - $target_utilization) <= 0.01}] \
  [format "utilization at the floorplan %.3f, target %.2f within 0.01 (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $target_utilization $cell_area $macro_area $core_area]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.05}] [format "core %.1f x %.1f um, long side east-west at %.2f:1" \
  [micron [$core dx]] [micron [$core dy]] $ratio]

# macros: count, place, grid, overlaps
verdict [expr {[llength $macros] == 16}] "[llength $macros] macros"
set grid [expr {round([$tech getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  verdict [expr {$inside && $on_grid && [$inst isFixed]}] "$name fixed inside the core on the manufacturing grid"
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      verdict 0 "$name overlaps [$other getName]"
    }
  }
}

# Macro rows: the macros that share a bottom edge, west to east. Each row with its halos must lie inside the core,
# where a macro flush with the core's edge needs no halo on that side.
set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} [dict get $rows $y]]
  set west [[[lindex $row 0] getBBox] xMin]
  set east [[[lindex $row end] getBBox] xMax]
  set west_halo [expr {$west == [$core xMin] ? 0 : $halo_dbu}]
  set east_halo [expr {$east == [$core xMax] ? 0 : $halo_dbu}]
  set fits [expr {$west - $west_halo >= [$core xMin] && $east + $east_halo <= [$core xMax]}]
  verdict $fits [format "macro row at y %.1f um: %d macros over %.1f um with halos, from %.1f to %.1f um in a core from %.1f to %.1f um" \
    [micron $y] [llength $row] [micron [expr {$east + $east_halo - $west + $west_halo}]] [micron [expr {$west - $west_halo}]] \
    [micron [expr {$east + $east_halo}]] [micron [$core xMin]] [micron [$core xMax]]]
}

# macro orientation: the signal pin edge faces a cell band or the lane band, never another macro's back or the die edge
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum [expr {$sum + $y}]
      incr count
    }
  }
  set middle [expr {($sum / $count - [$box yMin]) / double([$box getDY])}]
  expr {$middle < 0.1 ? "south" : ($middle > 0.9 ? "north" : "side")}
}

set least_band [expr {0.9 * $cell_band}]
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {$side eq "side"} {
    verdict 0 "[$inst getName] has its pins on a side edge"
    continue
  }
  if {$side eq "south"} {
    set clear [expr {[$box yMin] - [$core yMin]}]
  } else {
    set clear [expr {[$core yMax] - [$box yMax]}]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    if {$side eq "south" && [$other_box yMax] <= [$box yMin]} {
      set clear [expr {min($clear, [$box yMin] - [$other_box yMax])}]
    }
    if {$side eq "north" && [$other_box yMin] >= [$box yMax]} {
      set clear [expr {min($clear, [$other_box yMin] - [$box yMax])}]
    }
  }
  verdict [expr {[micron $clear] >= $least_band}] [format "%s (%s) faces %s across %.1f um, at least %.0f" \
    [$inst getName] [$inst getOrient] $side [micron $clear] $least_band]
}

# data flow: antenna 0 north and antenna 1 south, buffers west to east in processing order
proc macro_box {wrapper} {
  foreach inst $::macros {
    if {[string match "${::instance_prefix}${wrapper}?u_macro" [$inst getName]]} { return [$inst getBBox] }
  }
  error "check_floorplan: no macro inside $wrapper"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach antenna {a0 a1} {
  set previous ""
  foreach buffer {in0 in1 sic} {
    set box [macro_box u_residual_${antenna}_$buffer]
    set north [expr {[$box yMin] > $middle}]
    verdict [expr {$north == ($antenna eq "a0")}] "u_residual_${antenna}_$buffer on the [expr {$north ? "north" : "south"}] side"
    if {$previous ne ""} {
      verdict [expr {[$box xMin] > [$previous xMin]}] "u_residual_${antenna}_$buffer east of the buffer before it"
    }
    set previous $box
  }
  set pic1 [macro_box u_residual_${antenna}_pic1]
  set pic2 [macro_box u_residual_${antenna}_pic2]
  verdict [expr {[$pic2 xMin] > [$pic1 xMin]}] "u_residual_${antenna}_pic2 east of pic1"
}
set table [macro_box u_finger_table]
verdict [expr {[$table xMin] - [$core xMin] < [$core dx] / 4}] "u_finger_table on the west side"
set decision [macro_box u_decision_buffer]
verdict [expr {[$core xMax] - [$decision xMax] < [$core dx] / 4}] "u_decision_buffer on the east side"
set south_row [macro_box u_residual_a1_in0]
verdict [expr {abs([micron [expr {[$south_row xMin] - [$core xMin]}]] - $south_row_offset) < 10}] \
  [format "south row starts %.1f um from the west edge" [micron [expr {[$south_row xMin] - [$core xMin]}]]]

# halos: no rows and no cells within them
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} { incr intruders }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} { incr intruders }
  }
  verdict [expr {$intruders == 0}] "halo of $macro_halo um around [$inst getName] holds $intruders rows or cells"
}

# pins by side
proc port_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set south_limit [expr {[$core xMin] + round($south_pin_span * $dbu)}]
set clock_x ""
set south_xs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [port_side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
    verdict 0 "$name pin on layer [$layer getName], above Metal5"
  }
  if {[string match egr_* $name]} {
    set wanted east
  } elseif {[string match ing_* $name] && $name ne "ing_rst_n"} {
    set wanted west
  } else {
    set wanted south
    if {[$box xMax] > $south_limit} {
      verdict 0 "$name on the south edge beyond the south-west corner's [format %.0f $south_pin_span] um"
    }
    if {$name eq "clk"} { set clock_x [$box xMin] } else { lappend south_xs [$box xMin] }
  }
  if {$side ne $wanted} {
    verdict 0 "$name on the $side edge, wanted $wanted"
  } else {
    incr pins_on_side
  }
}
verdict [expr {$pins_on_side == [llength [$block getBTerms]] - [llength [lmap b [$block getBTerms] { if {[$b getSigType] in {POWER GROUND}} { set b } else continue }]]}] \
  "$pins_on_side signal pins on their sides: ing_ west, egr_ east, clock, resets, scan and test_mode south"
verdict [expr {$clock_x ne "" && $clock_x < [tcl::mathfunc::min {*}$south_xs]}] "clk at the west end of the south edge"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr unconnected }
  }
}
verdict [expr {$unconnected == 0}] "$unconnected supply pins off VDD and VSS"

# layers
foreach {what range} [list "signal layers" $signal_layers "clock trunk layers" $trunk_layers] {
  set top [lindex [split $range -] end]
  set layer [$tech findLayer $top]
  verdict [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= [[$tech findLayer Metal5] getRoutingLevel]}] "$what $range, top layer at most Metal5"
}
foreach {layer adjustment} $layer_adjustment {
  verdict [expr {[[$tech findLayer $layer] getRoutingLevel] <= [[$tech findLayer Metal5] getRoutingLevel]}] "routing adjustment on $layer, at most Metal5"
}

# scan chains: follow each from scan_in through buffers to scan_out
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return ""
}

# the next scan flop or scan_out port behind a net, through buffers
proc next_in_chain {net} {
  foreach iterm [loads_of $net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  foreach iterm [loads_of $net] {
    set output [buffer_output [$iterm getInst]]
    if {$output ne "" && $output ne "NULL"} {
      set found [next_in_chain $output]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc clock_domain {net} {
  for {set hop 0} {$hop < 64} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} { set clock_input [$driver findITerm A] }
    if {$clock_input eq "NULL"} { return "" }
    set net [$clock_input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "scan_in\[$chain\] drives no chain"
    continue
  }
  set domains {}
  set length 0
  set last ""
  set found [next_in_chain [$port getNet]]
  while {[lindex $found 0] eq "flop"} {
    set flop [lindex $found 1]
    lappend domains [clock_domain [[$flop findITerm CLK] getNet]]
    set last $flop
    incr length
    if {$length > $scan_flops} break
    set found [next_in_chain [[$flop findITerm Q] getNet]]
  }
  set domains [lsort -unique $domains]
  set wanted [expr {$chain in $ingress_chains ? "ing_clk" : "clk"}]
  set ends_right [expr {[lindex $found 0] eq "port" && [lindex $found 1] eq "scan_out\[$chain\]"}]
  set ends_on_first [expr {$last ne "" && [string match $synchronizer_first_stage [$last getName]]}]
  verdict [expr {$ends_right && $domains eq [list $wanted] && !$ends_on_first}] \
    "chain $chain: $length flops on [join $domains {, }], wanted $wanted, ends at [expr {$last eq "" ? "nothing" : [$last getName]}]"
  incr chained $length
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the $scan_chains chains"

# scan_en reaches every scan enable pin through buffers alone, no net of that tree over the fanout limit of 8
set enable_pins 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [loads_of $net]])}]
  foreach iterm [loads_of $net] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [$iterm getInst] ne "" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      incr enable_pins
      continue
    }
    set output [buffer_output [$iterm getInst]]
    if {$output ne "" && $output ne "NULL"} { lappend nets $output }
  }
}
verdict [expr {$enable_pins == $scan_flops && $widest <= 8}] \
  "scan_en reaches $enable_pins of $scan_flops scan enables through its own buffer tree, at most $widest loads a net"

# the scan chains that hold ing_clk registers are named alike in the flow and in the shift constraints
foreach sdc [list $shift_sdc] {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set same [expr {[regexp {set ingress_chains \{([^\}]*)\}} $text -> listed] && [lsort $listed] eq [lsort $ingress_chains]}]
  verdict $same "$sdc puts chains {$ingress_chains} on ing_clk"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
