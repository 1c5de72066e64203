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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# worst slack at one corner
proc worst_at {delay corner} {
  with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s([-0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}
