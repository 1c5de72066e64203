set round round_1
source eco/open.tcl

# At 7.233 ns the derivative meets every check, but with 0.08 ns of setup slack in the flow's report where it has
# 0.38 ns at its own period. The worst paths run from lanes 6 and 7's code generators through one NAND2 that drives
# a long wire (0.25 pF, 1.2 ns of slew) into the regenerator's accumulators, and the combiner's weighted sums follow.
# Sizing and pin swaps reach the margin with 50 changed cells, where buffering as well took 2,050 for the same slack.
# The last gasp stays off, since it moves the tree.
set eco_setup_margin 0.5
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap} -skip_last_gasp

source eco/close.tcl
