set previous_stage scan_insert
source flow/open.tcl

source flow/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 rails under upright TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAMs: flat Metal5 straps across their upright Metal4 supply pins, joined to the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
