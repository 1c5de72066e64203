# clock, mid and late arrival of a rising clock edge at a pin
proc clock_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2}] $late]
    }
  }
  return {}
}

# mean clock arrival at a clock's registers, without macros and clock gates
proc register_mean {clock corner} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} continue
    set arrival [clock_latency $pin $corner]
    if {[lindex $arrival 0] eq $clock} { lappend latencies [lindex $arrival 1] }
  }
  mean $latencies
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# worst slack at one corner
proc worst_at {delay corner args} {
  with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end {*}$args }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# parasitics for reports: estimates until the design is routed, then the extracted SPEF
proc load_parasitics {} {
  switch -- $::parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
      foreach corner $::corners {
        set scaled [file rootname $::parasitics]_$corner.spef
        if {[file exists $scaled]} { read_spef -corner $corner $scaled } else { read_spef -corner $corner $::parasitics }
      }
    }
  }
}

# whether a clock buffer carries the free-running clock: the drivers above it are buffers only, up to the clk port,
# with no clock gate between
proc free_running_buffer {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
  return 0
}
