set instance_prefix u_vetchling.

# floorplan
# 52% utilization at the floorplan from the derivative's own netlist after scan swap, at about 1.6:1
# the width beyond the base's core goes between each antenna's input pair and its successive buffer
set input_pair_gap [expr {$macro_gap + 3124.80 - $fixed_core_width}]
set fixed_core_width 3124.80
set fixed_core_height 1950.48
set utilization_window {0.515 0.525}
# the base's pin places, and the south-west group of pins, spread in proportion along each edge of the larger die
set pin_scale_x [expr {($fixed_core_width + 2 * $core_margin_x) / [lindex $pin_places_die 0]}]
set pin_scale_y [expr {($fixed_core_height + 2 * $core_margin_y) / [lindex $pin_places_die 1]}]
set south_pin_span [expr {$south_pin_span * $pin_scale_x}]

# spare cells: about 1% of the derivative's larger instance count, and the 81 islands that its netlist needs for reach
set spare_islands 81
