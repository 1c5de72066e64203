set previous_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "scan_stitch"}]
set mode $::env(MODE)
source flow/settings.tcl
define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef $sram_dir/lef/$macro.lef
}
foreach corner $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
  foreach macro $macro_masters {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_corner_suffix($corner).lib
  }
}
read_db $build_dir/$previous_stage.odb
source $platform_dir/setRC.tcl

# behind the tree the constraints are read again, with port budgets from the registers' mean clock arrival
set tree_built [expr {$previous_stage in {cts_trial cts grt}}]
if {$tree_built} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
}
with_output_to_variable sdc_text { read_sdc [set ${mode}_sdc] }
puts $sdc_text
proc bounded {name} {
  foreach pattern $::bounded_ports {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# every warning of the constraints' reading and of check_setup counts, but for the ports that keep a bound in place of
# a port delay, which may lack the delay and stand as unconstrained endpoints, and in func for the scan data pins that
# only scan_in reaches, which the shift mode times
with_output_to_variable setup_text { check_setup -verbose }
puts $setup_text
set problems 0
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    puts "check_constraints: $mode: $line"
    incr problems
  }
}
set heading ""
foreach line [split $setup_text "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    set heading $line
    continue
  }
  set item [string trim $line]
  if {$item eq ""} continue
  set scan_data [expr {$mode eq "func" && [string match */SCD $item]}]
  if {$heading eq "" || ![regexp {input ports missing|output ports missing|unconstrained endpoints} $heading] || !([bounded $item] || $scan_data)} {
    puts "check_constraints: $mode: $heading $item"
    incr problems
  }
}

if {$problems} {
  error "check_constraints: $mode: $problems problems"
}
puts "check_constraints: $mode: every constraint matches and every endpoint is constrained"

if {$tree_built} {
  source flow/report_procs.tcl
  estimate_parasitics -placement
  foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
      puts "check_constraints: $mode: behind the tree of $previous_stage, $kind at $corner, worst [worst_at $delay $corner] ns"
    }
  }
}
