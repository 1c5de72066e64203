source flow/report_procs.tcl

set report_corner slow
set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {![llength $macro_cells]} {
  error "clock_report: no SRAM found"
}
set gate_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} { lappend gate_pins [get_full_name $pin] }
}
array unset register_latency
array unset register_late
array unset macro_latency
set macro_names [lmap cell $macro_cells { get_full_name $cell }]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $gate_pins} continue
  set cell [get_cells -of_objects $pin]
  set arrival [clock_latency $pin $report_corner]
  if {$arrival eq ""} {
    error "clock_report: no clock arrives at $name"
  }
  lassign $arrival clock latency late
  if {[get_full_name $cell] in $macro_names} {
    lappend macro_latency($clock) [list [get_full_name $cell] $latency $late]
  } else {
    lappend register_latency($clock) $latency
    lappend register_late($clock) $late
  }
}

set failed 0
puts "clock_report: corner $report_corner, limits: insertion $insertion_limit ns, skew $skew_limit ns, macro lead $macro_lead_target ns"
foreach clock [lsort [array names register_latency]] {
  set all_mid $register_latency($clock)
  set all_late $register_late($clock)
  set leads {}
  if {[info exists macro_latency($clock)]} {
    set register_mean [mean $register_latency($clock)]
    foreach entry $macro_latency($clock) {
      lassign $entry macro latency late
      lappend all_mid $latency
      lappend all_late $late
      set lead [expr {$register_mean - $latency}]
      lappend leads $lead
      puts [format "clock_report: %s lead %.3f ns over the registers' mean" $macro $lead]
    }
  }
  set insertion [tcl::mathfunc::max {*}$all_late]
  set skew [spread $all_mid]
  set register_spread [spread $register_latency($clock)]
  puts [format "clock_report: %s sinks %d, insertion %.3f ns, skew over every sink %.3f ns, register spread %.3f ns, register mean %.3f ns" \
    $clock [llength $all_mid] $insertion $skew $register_spread [mean $register_latency($clock)]]
  if {[llength $leads]} {
    puts [format "clock_report: %s macro lead %.3f to %.3f ns" $clock [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
  if {$insertion > $insertion_limit} { incr failed }
  if {$skew > $skew_limit} { incr failed }
}

# levels of buffers between each clock gate and its registers
set gate_levels {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set level 0
  set deepest 0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] && $level < 16} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
          lappend next [[$load findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          set deepest $level
        }
      }
    }
    set nets $next
    incr level
  }
  dict incr gate_levels $deepest
}
puts "clock_report: clock gates by buffer levels down to their registers: [lsort -stride 2 -integer -index 0 $gate_levels]"

# registers on port paths, against the mean of their clock
foreach {clock ports} {ing_clk {ing_valid ing_last ing_data[*] ing_ready} clk {egr_valid egr_last egr_data[*] egr_ready}} {
  set port_registers {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach pin $ends {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] in $macro_names} continue
      set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
      if {[llength $clock_pin]} { lappend port_registers [get_full_name $clock_pin] }
    }
  }
  set port_registers [lsort -unique $port_registers]
  set latencies [lmap pin $port_registers { lindex [clock_latency [get_pins $pin] $report_corner] 1 }]
  set mean [mean $register_latency($clock)]
  set worst 0.0
  foreach latency $latencies { set worst [expr {max($worst, abs($latency - $mean))}] }
  puts [format "clock_report: %s port registers %d, spread %.3f ns, furthest %.3f ns from the mean" \
    $clock [llength $latencies] [spread $latencies] $worst]
}

# hold into the SRAMs
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
foreach corner $corners {
  with_output_to_variable text {
    report_checks -path_delay min -to $macro_inputs -scenes $corner -group_path_count 100000 -format end
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+\(RM_IHPSG13_\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> slack]} { lappend slacks $slack }
  }
  set failing [llength [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]]
  if {[llength $slacks]} {
    puts [format "clock_report: SRAM hold at %s, worst %.3f ns, %d of %d pins below zero" $corner \
      [tcl::mathfunc::min {*}$slacks] $failing [llength $slacks]]
  } else {
    puts "clock_report: SRAM hold at $corner not read"
    incr failed
  }
}

if {$failed} {
  puts "clock_report: $failed figures over their limits"
}
