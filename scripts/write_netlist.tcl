source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(NETLIST_DEF)
# fill cells have no function and no simulation model
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} { lappend fill [$master getName] }
  }
}
write_verilog -remove_cells $fill $::env(NETLIST_VERILOG)
