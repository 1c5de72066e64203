read_db $::env(EQUIVALENCE_DATABASE)

# fill, decaps, taps and antenna diodes have no function and leave the copy
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
puts "equivalence netlist: without [join $physical {, }]"

# The scan outputs, which the RTL ties low, leave the copy too. The layout marks port nets dont_touch, which the
# copy lifts first, as the database is not written back.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $::env(EQUIVALENCE_NETLIST)
