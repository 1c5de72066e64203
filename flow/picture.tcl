source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
source flow/tree_procs.tcl

# two microns a pixel by default, since the default resolution gives an image too large to write
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2}]
# the die exactly, so that scripts/mark_spares can place its marks by the DEF's coordinates
set die [[ord::get_db_block] getDieArea]
save_image -area [list [micron [$die xMin]] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]]] \
  -resolution $resolution $::env(PICTURE_PNG)
