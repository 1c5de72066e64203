set round round_1
source eco/open.tcl

# At 7.233 ns the base meets every check, with 0.38 ns of setup slack in the flow's final report where it has 0.68 ns
# at its own period. The paths under that margin, most of them the combiner's sums and the SRAMs' read captures, get
# it back as far as sizing and pin swaps reach, so that the logic, the buffering and the tree stay as they are.
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap} -skip_last_gasp

source eco/close.tcl
