# The platform's RC script sets every via to a few milliohms for estimates. Extraction of routed wires takes the
# technology LEF's resistance per cut instead, as sign-off does, and the estimates keep theirs afterwards.
proc lef_cut_resistance {lef} {
  set values {}
  set layer ""
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
    if {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set values $layer $ohms }
    if {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} { set layer "" }
  }
  close $file
  return $values
}

proc extract_wires {spef} {
  global tech_lef extraction_rules
  set tech [ord::get_db_tech]
  set estimates {}
  dict for {name ohms} [lef_cut_resistance $tech_lef] {
    set layer [$tech findLayer $name]
    dict set estimates $name [$layer getResistance]
    $layer setResistance $ohms
  }
  if {![dict size $estimates]} { error "extract_wires: no cut resistance in $tech_lef" }
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  dict for {name ohms} $estimates { [$tech findLayer $name] setResistance $ohms }

  # the slow corner is timed with the most capacitance and the fast one with the least, as sign-off does
  foreach corner [array names ::corner_capacitance] {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "1,40s/^\\*C_UNIT 1 PF/*C_UNIT $::corner_capacitance($corner) PF/" $spef > $scaled
    if {[catch {exec head -40 $scaled | grep -q "^\\*C_UNIT $::corner_capacitance($corner) PF"}]} {
      error "extract_wires: no C_UNIT line to scale in $spef"
    }
  }
}
