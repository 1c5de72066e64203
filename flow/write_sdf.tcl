# The timer leaves the arcs of asynchronous clears out by default and would write them as zero delay, where the
# reset capture runs through them.
set sta_preset_clear_arcs_enabled 1

set ::clock_tree_built 1
set previous_stage final/$::env(TOP)
source flow/open.tcl

set parasitics $build_dir/final/$design.spef
source flow/report_procs.tcl
load_parasitics
read_sdc $func_sdc
load_parasitics

# netlist without fill, from the same database as the delays
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} { lappend fill [$master getName] }
  }
}
write_verilog -remove_cells $fill $::env(SDF_NETLIST)

write_sdf -corner [lindex $corners 0] -divider . -digits 4 $::env(SDF_FILE)
