source flow/settings.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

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

if {$previous_stage eq "synth"} {
  read_verilog $build_dir/synth.v
  link_design $design
} else {
  read_db $build_dir/$previous_stage.odb
}
if {![info exists mode]} {
  set mode func
}
read_sdc [set ${mode}_sdc]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
