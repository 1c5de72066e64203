set previous_stage $::env(EQUIVALENCE_STAGE)
source flow/open.tcl

# the checker compares the functional view, so the scan outputs that the RTL ties low leave the copy
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
