set round round_1
source eco/open.tcl

# At 7.233 ns the base meets every check, with 0.51 ns of setup slack at the slow corner in the start report. The
# paths under the margin get it back as far as sizing and pin swaps reach, so that the logic, the buffering and the
# tree stay as they are.
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap} -skip_last_gasp

source eco/close.tcl
