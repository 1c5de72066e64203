# Where the enable of each clock gate that synthesis added comes from, in a netlist (ENABLE_NETLIST) timed with the
# slow Liberty (ENABLE_LIBERTY): the start points of the GATE pin's fan-in, by kind. In capture (test_mode 1,
# scan_en 0) a scan register or an input port is set by the tester; an SRAM output, a latch or a register outside
# the chains is not, so a gate whose enable depends on one can open or hold unknown. Prints one line a gate that
# depends on such a source, and a summary. It fails on an unclassified start point and on any gate whose enable such
# a source reaches. With ENABLE_BREAK set, the first gate's enable is moved onto an SRAM output first, as a bad input.
foreach library $::env(ENABLE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ENABLE_NETLIST)
link_design $::env(TOP)

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" {clockgate$_*}]
if {![llength $gates]} {
  error "gate_enable_sources: no clock gate of synthesis in $::env(ENABLE_NETLIST)"
}

# start points of a pin's fan-in: ports, and output pins of registers, macros, ties and latches, found by walking
# back through combinational cells, the delay cells (sg13g2_dlygate*) among them
proc fanin_starts {pin} {
  set starts {}
  set seen [dict create]
  set todo [list $pin]
  while {[llength $todo]} {
    set todo [lassign $todo input]
    set net [get_nets -quiet -of_objects $input]
    if {![llength $net]} {
      error "gate_enable_sources: [get_full_name $input] is not connected"
    }
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] + [llength $ports] != 1} {
      error "gate_enable_sources: net [get_full_name $net] has [expr {[llength $drivers] + [llength $ports]}] drivers"
    }
    if {[llength $ports]} {
      lappend starts [list port [get_full_name $ports]]
      continue
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|tie)} $master]} {
      lappend starts [list pin $driver]
      continue
    }
    foreach next [get_pins -of_objects $cell -filter "direction == input"] { lappend todo $next }
  }
  return $starts
}

if {[info exists ::env(ENABLE_BREAK)] && $::env(ENABLE_BREAK) ne ""} {
  set target ""
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == output"] {
    if {[llength [get_nets -quiet -of_objects $pin]]} { set target [get_nets -of_objects $pin]; break }
  }
  if {$target eq ""} { error "gate_enable_sources: no connected SRAM output for the bad input" }
  set gate [get_full_name [lindex $gates 0]]
  disconnect_pin [get_nets -of_objects [get_pins $gate/GATE]] [get_pins $gate/GATE]
  connect_pin $target [get_pins $gate/GATE]
  puts "gate_enable_sources: bad input: $gate enable moved onto SRAM output net [get_full_name $target]"
}

array set kinds {scan_register 0 port 0 sram 0 constant 0}
set port_reads [dict create]
set unknown_gates 0
foreach gate $gates {
  set name [get_full_name $gate]
  set sources {}
  set unknown {}
  foreach start [fanin_starts [get_pins $name/GATE]] {
    lassign $start type object
    if {$type eq "port"} {
      set kind port
      dict incr port_reads $object
    } else {
      set cell [get_cells -of_objects $object]
      set master [get_property $cell ref_name]
      if {$master in $scan_masters} {
        set kind scan_register
      } elseif {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        set kind sram
        lappend unknown [get_full_name $cell]
      } elseif {[string match sg13g2_tie* $master]} {
        set kind constant
      } else {
        error "gate_enable_sources: $name reads [get_full_name $object] of $master, which is no scan register, port, SRAM or tie"
      }
    }
    incr kinds($kind)
  }
  if {[llength $unknown]} {
    incr unknown_gates
    puts "gate_enable_sources: $name enable reads SRAM outputs of [lsort -unique $unknown]"
  }
}
puts "gate_enable_sources: [llength $gates] gates; start points: $kinds(scan_register) scan register outputs,\
  $kinds(port) ports, $kinds(sram) SRAM outputs, $kinds(constant) ties"
dict for {port count} $port_reads {
  puts "gate_enable_sources: port $port reaches the enable of $count gates"
}
puts "gate_enable_sources: $unknown_gates gates have an enable that an SRAM output reaches"
if {$unknown_gates} {
  error "gate_enable_sources: FAIL $unknown_gates gates have an enable that the tester does not set in capture"
}
