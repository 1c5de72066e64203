# legalize what is new or resized, around the rest held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# only nets whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $round, $rerouted nets to route again"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $trunk_layers
detailed_route -output_drc $build_dir/${round}_violations.rpt -verbose 1
check_antennas

write_db $build_dir/$round.odb
write_def $build_dir/$round.def
extract_wires $build_dir/$round.spef
