# the previous round's database, or the base revision's routed one, with its extracted wires at the new period
set ::clock_tree_built 1
set previous_stage $::env(ECO_START)
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Setup margin of the rounds at 7.233 ns: about the slack that the base has at its own period (0.68 ns in its
# flow's final report), so that the second revision keeps the base's margin against the extraction and sign-off.
set eco_setup_margin 0.7
set parasitics $build_dir/$previous_stage.spef
source flow/report_procs.tcl
source flow/extract.tcl
load_parasitics
read_sdc $func_sdc
load_parasitics

# pins of a net, with their cells' masters and places
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
  lsort $pins
}

set signatures_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures_before [$net getName] [net_signature $net]
}
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# fill comes back in the final step, where the gaps that a round left alone get the same cells again
remove_fillers
global_route -start_incremental
