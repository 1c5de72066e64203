First routed database
=====================

Run 7 took the RTL of commit e8b2316 (85,170 cells and 14,798 registers at synthesis) from placement through the clock tree, global and detailed routing, fill and GDS with the flow now in ``flow/cts.tcl``, ``flow/grt.tcl``, ``flow/drt.tcl`` and ``flow/final.tcl``. The die grew to 2979.84 x 1871.10 um with the larger synthesized area, still sized for 52% at the floorplan. Final utilization is 55.6%.

========================= ============== ============== ============== ==============
Stage                     WNS 7.548 ns   WNS 7.233 ns   Hold slow      Hold fast
========================= ============== ============== ============== ==============
placed, stitched          -0.20          -0.51          -0.71          -0.29
clock tree and repair     +0.86          +0.55          +0.14          +0.10
global route              +0.35          +0.04          +0.18          +0.10
detailed route, final     +0.66          +0.35          +0.03          +0.05
========================= ============== ============== ============== ==============

TNS is zero from the clock tree on. The RTL's registered lane controls removed the fan-out paths that had set the first placement's WNS. Hold repair inserted 1,468 delay cells, most of them on the SRAM data and address pins as planned, and no SRAM pin misses hold at either corner. The router's own check found 0 violations. These are the flow's figures on estimated and extracted parasitics. Sign-off extracts its own.

Clock tree
----------

============================================ =================== ===========
Figure                                       Run 7               Limit
============================================ =================== ===========
``clk`` insertion delay                      2.664 ns            3.0 ns
``clk`` skew over every sink, macros in      0.642 ns            0.6 ns
register spread                              0.433 ns            0.30 ns
macro lead over the registers' mean          0.066 to 0.343 ns   0.20 to 0.25 ns
``ing_clk`` insertion, skew                  0.817 ns, 0.020 ns
``clk`` port register spread                 0.066 ns
============================================ =================== ===========

The skew misses its limit by 0.042 ns. The register spread grew from 0.098 ns on the trial tree to 0.433 ns once timing repair and hold cells were added, and the four regeneration sums at the centre lead by only 0.066 to 0.218 ns, while ``u_residual_a0_pic2`` leads by 0.343 ns. The next tree pass should balance the gated branches against the free ones and set the macro buffers' delay per macro. Skew stands in ``signoff/pending`` until then.
