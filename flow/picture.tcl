source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# two microns a pixel, since the default resolution gives an image too large to write
save_image -resolution 2 $::env(PICTURE_PNG)
