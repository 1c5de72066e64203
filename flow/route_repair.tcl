# Repair on the routed database, with the parasitics extracted from its wires: late tree branches, the SRAMs' clock lead, slew and
# capacitance, hold in both modes and setup. Cells that keep their master stay where they are; only new and resized
# cells are legalized, and only nets whose pins changed or moved are routed again.
set ::clock_tree_built 1
set previous_stage drt
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set parasitics $build_dir/drt.spef
source flow/report_procs.tcl
load_parasitics
read_sdc $func_sdc
load_parasitics

# pins of a net, with their cells' masters and places
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
  lsort $pins
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# A net whose pins change here keeps, when the extraction is read again, the wires and loads of its old pins. At
# 12 lanes a register output that repair_design had split off its 205 fF net still timed as that net, so the hold
# repair saw a slow scan link that routed fast and then missed hold by 6 ps. Until the changed nets are routed,
# each read of the extraction for the hold and setup repairs estimates every net from the placement and then reads
# the extracted wires of the nets that are unchanged. It replaces load_parasitics of flow/report_procs.tcl once the
# clock and slew repairs, which source that file again, are done, and gives it back before the final extraction.
proc changed_nets_on_estimates {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::before $name] && [dict get $::before $name] ne [net_signature $net]} { lappend changed $name }
  }
  if {![llength $changed]} {
    load_extracted_parasitics
    return
  }
  set list [open $::build_dir/route_repair_changed.txt w]
  puts $list [join $changed "\n"]
  close $list
  estimate_parasitics -placement
  foreach corner $::corners {
    set source [file rootname $::parasitics]_$corner.spef
    if {![file exists $source]} { set source $::parasitics }
    set kept $::build_dir/route_repair_kept_$corner.spef
    puts [exec python3 flow/spef_without_nets.py $::build_dir/route_repair_changed.txt $source $kept]
    read_spef -corner $corner $kept
    file delete $kept
  }
  puts "route_repair: [llength $changed] changed nets timed on estimates"
}

global_route -start_incremental
source flow/clock_balance.tcl
set macro_lead_parasitics extracted
source flow/macro_lead.tcl
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
source flow/port_buffers.tcl

# A net made here has no wires in the extraction, so a rebuffered one looks lighter than it routes: at 12 lanes an
# inv_1 came to drive 321 fF against its limit of 300. Setup is repaired here by sizing and pin swaps alone.
set setup_repair_options {-sequence {size swap}}
rename load_parasitics load_extracted_parasitics
rename changed_nets_on_estimates load_parasitics
source flow/shift_hold.tcl

# legalize what is new or resized, around the rest held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
puts "route_repair: $added cells added, $changed nets to route again"
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $trunk_layers
detailed_route -output_drc $build_dir/route_repair_violations.rpt -verbose 1
rename load_parasitics ""
rename load_extracted_parasitics load_parasitics
if {$macro_lead_routed_rounds > 0} {
  source flow/macro_lead_routed.tcl
}
check_antennas

write_db $build_dir/route_repair.odb
write_def $build_dir/route_repair.def

source flow/extract.tcl
extract_wires $build_dir/route_repair.spef
set parasitics $build_dir/route_repair.spef
load_parasitics
read_sdc $func_sdc
load_parasitics
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/clock_report.tcl
source flow/timing_report.tcl
