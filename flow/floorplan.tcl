set previous_stage synth
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# area: standard cells as they will be once scan flops are swapped in, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set twin_master [$db findMaster [dict get $scan_twins [$master getName]]]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
# The outline was sized for 52% utilization at the floorplan and fixed at RTL freeze for both revisions
# (specification, section Floorplan): a core of 2959.68 x 1848.42 um in a die of 2979.84 x 1871.10 um. The
# utilization that the netlist gives in it is printed, and a netlist that would need a larger core stops here.
set site_width 0.48
set row_height 3.78
set core_width $fixed_core_width
set core_height $fixed_core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
lassign $utilization_window utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  error [format "floorplan: utilization %.1f%% in the fixed core is outside %.1f to %.1f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $utilization_low}] [expr {100.0 * $utilization_high}]]
}

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros are found by their wrapper instance. Every kit SRAM has its signal pins on the bottom edge, so R0 faces them
# south and MX north.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${::instance_prefix}${wrapper}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro inside $wrapper"
}

proc macro_size {wrapper} {
  set master [[find_macro $wrapper] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put_macro {wrapper x y orientation} {
  set x [expr {0.48 * floor($x / 0.48 + 1e-6)}]
  set y [expr {$::core_y0 + 3.78 * floor(($y - $::core_y0) / 3.78 + 1e-6)}]
  place_macro -macro_name [[find_macro $wrapper] getName] -location [list $x $y] -orientation $orientation -exact
  lappend ::placed_macros $wrapper
}

lassign [macro_size u_residual_a0_in0] residual_width residual_height
lassign [macro_size u_regeneration_a0_p0] regeneration_width regeneration_height
lassign [macro_size u_finger_table] table_width table_height
lassign [macro_size u_decision_buffer] decision_width decision_height

# outer rows: antenna 0 on the north edge, antenna 1 on the south edge, in processing order west to east
set north_outer_y [expr {$core_y1 - $residual_height}]
set south_outer_y $core_y0
set x $core_x0
foreach buffer {in0 in1 sic} {
  put_macro u_residual_a0_$buffer $x $north_outer_y R0
  set x [expr {$x + $residual_width + ($buffer eq "in1" ? $input_pair_gap : $macro_gap)}]
}
put_macro u_decision_buffer [expr {$core_x1 - $decision_width}] $north_outer_y R0
set x [expr {$core_x0 + $south_row_offset}]
foreach buffer {in0 in1 sic} {
  put_macro u_residual_a1_$buffer $x $south_outer_y MX
  set x [expr {$x + $residual_width + ($buffer eq "in1" ? $input_pair_gap : $macro_gap)}]
}

# Regeneration sums back to back at the middle, antenna 0 facing north, antenna 1 facing south. The kit's SRAM holds
# Metal2 0.03 um inside its edge and NWell on it, so abutted macros broke Metal2 spacing (M2.b). The north one sits
# on the next row line instead, 2.665 um up, which also clears the 1.8 um between NWells of different nets.
set finger_east [expr {$core_x0 + $table_width + $finger_table_space}]
set regeneration_x [expr {max($finger_east, $core_x1 - $egress_band - 2 * $regeneration_width - $macro_gap)}]
set middle_y [expr {$core_y0 + $core_height / 2}]
set regeneration_y [expr {$core_y0 + 3.78 * floor(($middle_y - $regeneration_height - $core_y0) / 3.78)}]
set x $regeneration_x
foreach phase {p0 p1} {
  put_macro u_regeneration_a1_$phase $x $regeneration_y R0
  put_macro u_regeneration_a0_$phase $x [expr {$regeneration_y + 3.78 * ceil($regeneration_height / 3.78)}] MX
  set x [expr {$x + $regeneration_width + $macro_gap}]
}
set regeneration_east [expr {$x - $macro_gap}]

# inner rows behind the cell bands, pic2 nearest the egress
set north_inner_y [expr {$north_outer_y - $cell_band - $residual_height}]
set south_inner_y [expr {$south_outer_y + $residual_height + $cell_band}]
set x [expr {$regeneration_east - $residual_width}]
foreach buffer {pic2 pic1} {
  put_macro u_residual_a0_$buffer $x $north_inner_y R0
  put_macro u_residual_a1_$buffer $x $south_inner_y MX
  set x [expr {$x - $residual_width - $macro_gap}]
}

# finger table on the west side, facing north into the ingress area
put_macro u_finger_table $core_x0 [expr {$middle_y - $table_height / 2}] MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: [$inst getName] is not placed by the plan"
  }
}

# halos: no rows within them
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# clock pin at the south-west corner
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$core_x0 + 4.8}] 1.0] -pin_size {0.4 2.0}

# every other signal pin where release 1.0 placed it
set placed {}
set file [open $pin_places]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "pin *" $line] || [llength $line] != 7} continue
  lassign $line name direction edge layer order x y
  if {$layer eq "TopMetal1" || $name eq "clk"} continue
  set size [expr {$edge in {west east} ? {0.72 0.2} : {0.2 0.72}}]
  if {$edge in {west east}} {
    set y [expr {$y + $track_pitch_y * round($y * ($pin_scale_y - 1.0) / $track_pitch_y)}]
  } else {
    set x [expr {$x + $track_pitch_x * round($x * ($pin_scale_x - 1.0) / $track_pitch_x)}]
  }
  if {$edge eq "east" && $pin_scale_x != 1.0} {
    set x [expr {$core_x1 + $core_margin_x - ([lindex $pin_places_die 0] - $x)}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  lappend placed $name
}
close $file
set missing [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $placed || $name eq "clk" || [get_property $port direction] eq ""} continue
  set name
}]
if {[llength $missing]} {
  error "floorplan: [llength $missing] pins without a place in $pin_places, such as [lindex $missing 0]"
}
puts "floorplan: [llength $placed] pins placed from $pin_places"

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
