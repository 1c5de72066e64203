# Views of the routed block for the chip, one kind a session (HANDOFF): the abstract LEF, the netlist, or the Liberty
# model of one corner (CORNERS names it, so that only that corner's libraries are loaded and no other corner's delays
# reach the model). The model is timed with the functional constraints less their set_driving_cell lines, so that
# the chip's own drivers are not counted twice.
set ::clock_tree_built 1
set previous_stage final/vetchling
set mode view
source flow/open.tcl
set out_dir $build_dir/handoff

switch -- $::env(HANDOFF) {
  lef {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  }
  netlist {
    write_verilog $out_dir/$design.v
    write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
  }
  lib {
    if {[llength $corners] != 1} {
      error "handoff: a Liberty model is written with one corner loaded, not $corners"
    }
    set corner [lindex $corners 0]
    read_spef $build_dir/final/$design.spef
    read_sdc $view_sdc
    write_timing_model -corner $corner -library_name ${design}_$corner_suffix($corner) \
      $out_dir/${design}_$corner_suffix($corner).lib
  }
  default {
    error "handoff: unknown view $::env(HANDOFF)"
  }
}
