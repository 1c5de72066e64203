set previous_stage spares
source flow/open.tcl

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return {none {}}
}

# clock domain of a clock net, as the clock port behind its gates, buffers and inverters
proc domain_of {net} {
  if {[info exists ::domain_memo($net)]} { return $::domain_memo($net) }
  set domain ""
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set domain $driver
  } elseif {$kind eq "cell"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set domain [domain_of [$clock_input getNet]]
    } elseif {[llength $inputs] == 1} {
      set domain [domain_of [[lindex $inputs 0] getNet]]
    }
  }
  set ::domain_memo($net) $domain
  return $domain
}

# a flop whose data comes from another domain, a port or a constant is a synchronizer's first stage, or may be one
proc first_stage_like {inst domain} {
  if {[string match $::synchronizer_first_stage [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 1 }
  for {set hop 0} {$hop < 8} {incr hop} {
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} { return 1 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[$source findITerm CLK] ne "NULL"} {
      return [expr {[domain_of [[$source findITerm CLK] getNet]] ne $domain}]
    }
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# scan flops by domain
array set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set domain [domain_of [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk ing_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$domain'"
  }
  lappend flops($domain) $inst
}
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $ingress_chains} { lappend core_chains $chain }
}
set chains_of(clk) $core_chains
set chains_of(ing_clk) $ingress_chains

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc connect_net {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

# Chains go by location. Each domain is cut into upright stripes, one a chain, west to east. A chain climbs the west
# half of its stripe and comes back down the east half, so both of its ends lie near the south edge.
foreach domain {clk ing_clk} {
  set members {}
  foreach inst $flops($domain) {
    lassign [center $inst] x y
    lappend members [list $x $y $inst]
  }
  set members [lsort -integer -index 0 $members]
  set count [llength $chains_of($domain)]
  set total [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains_of($domain) $index]
    set stripe [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]
    set order [lmap member $order { lindex $member 2 }]

    # the last flop drives scan_out, so it may not be a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [first_stage_like [lindex $order $last] $domain]} { incr last -1 }
    if {$last < 0 || [first_stage_like [lindex $order $last] $domain]} {
      error "scan_stitch: chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set input_net [$input_port getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $input_net
    }
    set previous $input_net
    foreach inst $order {
      connect_net [$inst findITerm SCD] $previous
      set previous [output_net $inst]
    }

    # scan_out was tied low until now
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output_port getNet]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      $output_port disconnect
      if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }
    $output_port connect $previous
    puts "scan_stitch: chain $chain on $domain, [llength $order] flops, ends at [[lindex $order end] getName]"
  }
}

# buffer trees, scan_en's among them, and legalization
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/timing_report.tcl

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
