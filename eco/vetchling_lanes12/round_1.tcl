set round round_1
source eco/open.tcl

# At 7.233 ns the derivative meets every check, but with 0.07 ns of setup slack at the slow corner in the start
# report. Sizing and pin swaps with a margin of 0.5 ns raise it to 0.37 ns with 68 changed cells. On release 1.4's
# layout buffering as well took 2,050 changes for the same slack as sizing. The last gasp stays off, since it moves
# the tree.
set eco_setup_margin 0.5
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap} -skip_last_gasp

source eco/close.tcl
