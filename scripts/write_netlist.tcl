source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_VERILOG)
