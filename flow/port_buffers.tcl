# Every signal port but the two clocks meets exactly one buffer, standing at its pin: an input's buffer drives all of
# its loads, and an output's buffer is the only load of the port's net besides the pin. Synthesis buffers some ports,
# and scan stitching joins scan_in and scan_out straight to flops, so each port is looked at and mended where needed.
# The net between pin and buffer is kept from later repair, so that no load joins it again.
source flow/tree_procs.tcl

proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 0 }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} { return 0 }
  set master [[[[lindex $iterms 0] getInst] getMaster] getName]
  foreach pattern $::port_buffer_patterns {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc buffer_port {bterm index} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_cell] "port_buffer_$index"]
  # The port keeps its net, whose name the netlist gives the port, and the cells behind it move to a new one.
  set inner [odb::dbNet_create $block "port_buffer_${index}_net"]
  foreach iterm [$net getITerms] { move_iterm $iterm $inner }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set outer $net
  # at the pin, just inside the core
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $outer
}

# hold repair may turn a port's buffer into a delay cell, which buffers as well
set port_buffer_patterns {sg13g2_buf_* sg13g2_dlygate*}
set port_buffers 0
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  if {[port_buffered $bterm]} {
    lappend port_nets [$bterm getNet]
    continue
  }
  if {[$bterm getNet] eq "NULL"} {
    error "port_buffers: port [$bterm getName] has no net"
  }
  lappend port_nets [buffer_port $bterm $port_buffers]
  incr port_buffers
}
detailed_placement
foreach net $port_nets { $net setDoNotTouch 1 }
set unbuffered [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || [port_buffered $bterm]} continue
  $bterm getName
}]
if {[llength $unbuffered]} {
  error "port_buffers: still without a buffer: $unbuffered"
}
puts "port_buffers: $port_buffers buffers added, [llength $port_nets] ports each meet one buffer"
