set previous_stage floorplan
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_insert: no net scan_en"
}

# Each plain flop is swapped for its scan twin under the same name, and its scan data pin stays open until the chains
# are stitched. swapMaster refuses a master with other pins, so the twin is a new instance wired pin by pin.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan_insert: $swapped flops swapped"

set left 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
  error "scan_insert: $left flops left without scan"
}

# Synthesis ties the test enable of the clock gates that it adds low. Their test enable is scan_en alone: shift
# opens them, as it opens the RTL's own gates, while in capture (test_mode at 1, scan_en at 0) each follows its
# enable, as the register's hold multiplexer in the RTL does, so that the netlist captures what the RTL captures and
# the enable's logic stays observable. The RTL's gates keep the test enable of their RTL (scan_en or test_mode).
set rtl_gates 0
set added_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm SCE] getNet]
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {$tied} {
    lappend added_gates $inst
  } else {
    incr rtl_gates
  }
}
if {!$rtl_gates} {
  error "scan_insert: no clock gate of the RTL, so the gates of synthesis are not told apart"
}
foreach gate $added_gates {
  set pin [$gate findITerm SCE]
  $pin disconnect
  $pin connect $scan_enable
}
puts "scan_insert: [llength $added_gates] clock gates of synthesis on scan_en, $rtl_gates of the RTL left on their test enable"

write_db $build_dir/scan_insert.odb
write_def $build_dir/scan_insert.def
