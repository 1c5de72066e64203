set design $::env(TOP)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# libraries
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
# the flow repairs at the slow and fast corners; a hand-off view is written with one corner loaded (CORNERS)
set corners {slow fast}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(typ) typ_1p20V_25C
set corner_suffix(fast) fast_1p32V_m40C
set macro_corner_suffix(slow) slow_1p08V_125C
set macro_corner_suffix(typ) typ_1p20V_25C
set macro_corner_suffix(fast) fast_1p32V_m55C
set func_sdc constraints/vetchling_func.sdc
set shift_sdc constraints/vetchling_shift.sdc
set view_sdc $build_dir/handoff/${design}_view.sdc
set bounded_ports {rst_n ing_rst_n scan_in* scan_out*}
set clock_ports {clk ing_clk}
set port_buffer_cell sg13g2_buf_4
set dont_use_cells {
  sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}

# floorplan
set site CoreSite
set target_utilization 0.52
# the base's outline, fixed at RTL freeze, only bounds the utilization from above
set utilization_window {0.0 0.525}
# the outline fixed at RTL freeze: core in um, with the margins below a die of 2979.84 x 1871.10 um
set fixed_core_width 2959.68
set fixed_core_height 1848.42
set aspect_ratio 1.6
set core_margin_x 10.08
set core_margin_y 11.34
set cell_band 120.0
set macro_gap 20.16
set input_pair_gap $macro_gap
set macro_halo 10.0
set south_row_offset 200.16
set finger_table_space 40.32
set egress_band 240.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set south_pin_span 180.0
set pin_places flow/pin_places.txt
# the die that the pin places were taken from, and their spread along the edges of another
set pin_places_die {2979.84 1871.10}
set pin_scale_x 1.0
set pin_scale_y 1.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.16
set macro_strap_offset 5.0

# routing
set signal_layers Metal1-Metal5
set layer_adjustment {Metal1 0.3 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 10
set extraction_rules $platform_dir/rcx_patterns.rules
# capacitance of the slow and fast corners against the extracted nominal, as sign-off reads its max and min corners
array set corner_capacitance {slow 1.12 fast 0.88}
set repair_slew_margin 15
set repair_cap_margin 15
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 16
set ingress_chains {15}
set synchronizer_first_stage {*first_stage*}

# placement
set placement_density 0.62
set tie_group_size 8

# Spare cells (specification, section Spare cells): islands of kind, cell and count, named spare_<island>_<kind>_<n>,
# each with a tie cell for every max_clock_fanout of its inputs. Reach is the straight distance from a register's
# centre to the centroid of its nearest island; islands are set so much nearer on the placement estimates.
set spare_island {
  inv sg13g2_inv_2 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  aoi21 sg13g2_a21oi_1 1
  oai21 sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
  dff sg13g2_sdfrbpq_1 2
}
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
# The base's netlist needs 69 islands to bring every register within reach less the allowance; the plan takes that
# count, so that none are added where control lies furthest.
set spare_islands 69
set spare_control_reach 150.0
set spare_reach 300.0
set spare_allowance 30.0
# an island's centre stays so far (x, y) off the core's edge and every macro's halo: half its two rows and more
set spare_clearance {20.0 8.0}
set spare_reset_unit u_stage_scheduler.
set spare_control_units {u_stage_scheduler u_packet_parser u_egress_packer u_combiner}
# the combiner's control: its signals of at most 12 registers, not its products, sums, queues and data words
set spare_control_narrow {u_combiner}
set spare_control_width 12

# clock tree
set trunk_buffer sg13g2_buf_16
set trunk_spacing 500.0
set trunk_layers Metal4-Metal5
set clock_branches 4
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
# the cell that drives each cluster of registers. Left to the tree builder, the leaves were sized to the libraries'
# slew aim wherever the rows had room: the base built from commit 08ba163 took sg13g2_buf_8 for 1,169 of its 2,386
# leaves (359 in release 1.7) and its energy per cycle came to 920.5 pJ in sign-off, over the bound of 920. With
# sg13g2_buf_4 the tree builder still balances the levels above against the leaves it is given
set cts_leaf_buffer sg13g2_buf_4
set max_clock_fanout 8
set cts_tool_options {}
set macro_lead_target {0.20 0.25}
set macro_clock_reach 700.0
set macro_clock_buffer sg13g2_buf_8
set macro_buffer_delay 0.16
set macro_clock_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_clock_passes 3
set macro_clock_trials 8
# Rounds of feed trials judged on the routed extraction, after the repair's routing. The base had none until its
# netlist of commit 83c895b, on which one regeneration SRAM pin came out of the repair's feeds 0.323 ns ahead of the
# registers' mean, for a skew of 0.629 ns over every sink against the clock report's 0.6 ns.
set macro_lead_routed_rounds 8
set gate_group_size 8
set gate_group_span 150.0
set reset_cluster_size 8
set reset_buffers {sg13g2_buf_4 sg13g2_buf_16}
set sram_hold_cell sg13g2_dlygate4sd3_1
set sram_hold_pins {^[AB]_(DIN|ADDR)\[}
set hold_margin 0.1
set shift_hold_margin 0.05
set setup_repair_options {}
set clock_late_margin 0.2
set clock_balance_rounds 3
set clock_balance_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set insertion_limit 3.0
set skew_limit 0.6
# a tighter limit, for the report's own test only
if {[info exists ::env(SKEW_LIMIT_TEST)]} { set skew_limit $::env(SKEW_LIMIT_TEST) }

# reports
set parasitics placement
set report_periods {7.548 7.233}
set report_paths 20

# A derivative's top holds the canceller as u_vetchling, so its instances carry that prefix, and its own settings
# follow here.
set instance_prefix ""
if {[file exists flow/$design.tcl]} {
  source flow/$design.tcl
}
