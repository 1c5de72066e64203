# signals allowed up to TopMetal1, which the chip keeps for the grid
set signal_layers Metal1-TopMetal1
