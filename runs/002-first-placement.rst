First placement and trial clock tree
====================================

The RTL of commit 69f6dbe at ``LANES`` = 8 was synthesized, floorplanned, swapped to scan flip-flops, given its power grid, placed and stitched into 16 chains, with the flow of commit 311877c. The die is 2960.2 x 1859.8 um and the core 2940.0 x 1837.1 um (1.60:1), sized for 0.520 utilization at the floorplan (1.573 mm2 of cells after the scan swap and 1.236 mm2 of macros). Placed utilization is 55.5%. The floorplan check passed on every macro's facing, cell band and pin side.

Placement
---------

============================= ================= =================
Figure                        7.548 ns          7.233 ns
============================= ================= =================
WNS, setup at slow            -0.19 ns          -0.50 ns
TNS, setup at slow            -0.19 ns          -1.06 ns
============================= ================= =================

The placed WNS is within 5% of the period (-0.38 ns), which the first placement had to reach. Global placement ended at an overflow of 0.098, and global routing behind the trial tree had no overflow against the real capacity, with 110 gcell edges over the adjusted capacity.

Worst paths
-----------

1. ``u_stage_scheduler.stage[0]`` to ``g_lane[5].u_regenerator_lane.u_code_generator.scramble_q_negative``: 26 cells, 17 of them buffers and inverters fanning one scheduler register out to every lane, and 0.24 ns of clock skew behind the trial tree (-0.39 ns).
2. ``u_stage_scheduler.config_weights[*]`` to the lanes' code generators: the same fan-out, 28 cells, in an earlier netlist.
3. ``g_lane[0].u_correlator_lane.u_code_generator.ovsf_negative`` to ``dump_sum[43]``: about 38 cells of despreading, accumulation and dump in one cycle.
4. ``u_combiner.decision_address[*]`` and ``x0_lane[*]``: -0.1 to -0.2 ns at 7.233 ns.

The fix is in the RTL: registered copies of the scheduler's lane controls for each group of lanes, and a register between the despread product and the accumulator.

Trial clock tree
----------------

The trunk of ``sg13g2_buf_16`` from the south-west corner reaches the tap beside the regeneration sums, and the tree builder completes the levels below it.

============================================ ==================== ===========
Figure                                       Measured             Limit
============================================ ==================== ===========
``clk`` insertion delay                      2.231 ns             3.0 ns
``clk`` skew over every sink, macros in      0.323 ns             0.6 ns
register spread                              0.098 ns             0.30 ns
macro lead over the registers' mean          0.184 to 0.281 ns    0.20 to 0.25 ns
``ing_clk`` insertion, skew                  0.750 ns, 0.013 ns
port register spread, ``clk``, ``ing_clk``   0.010 ns, 0.009 ns
SRAM input hold at slow, fast                -0.760 ns, -0.620 ns
============================================ ==================== ===========

443 of the 912 SRAM data and address pins miss hold at the slow corner and 460 at the fast one, as the plan expected before its delay cells are in. Two of the 16 macros lead by less than 0.20 ns and one by more than 0.25 ns. The clock gates sit two to four buffer levels above their registers instead of one. Behind the trial tree, shift mode meets hold (+0.10 ns slow, +0.01 ns fast) but misses the 7.0 ns bound on ``rst_n`` by 0.36 ns, because the reset leaves as a chain of about 35 buffers. These are the inputs of the clock tree and routing stage.
