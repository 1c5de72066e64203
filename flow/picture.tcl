source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# two microns a pixel by default, since the default resolution gives an image too large to write
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2}]
save_image -resolution $resolution $::env(PICTURE_PNG)
