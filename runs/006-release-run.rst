Base revision from a clean checkout, and RTL freeze
===================================================

Run 12 cloned commit 5f40c95 into an empty folder and ran ``make signoff``. It synthesized the RTL, built the layout
through the ECO stage to GDS, wrote the hand-off views, ran the whole sign-off and then the project's own checks on
the routed netlist. It took 29 minutes on 8 threads and ended with ``SIGNOFF PASS vetchling: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``. Lock was not applicable because the clean checkout had no
locked files beside it to compare with; the same check passed in runs 9 and 10 in the project's own folder. The
layout and every figure equal those of run 10 to the last digit, and the record check found them within 2% of
``runs/signoff.csv``. The lines of the report are in ``runs/excerpts/run12-signoff.txt`` and those of the project's
checks in ``runs/excerpts/run12-project-checks.txt``.

The size check passed against the locked limits, which give 66,000 as the planned cell count and so allow 99,000.
The specification plans about 33,000, against which the same check would allow 49,500 and fail at 80,947 logic cells.
Both the cell count and this reading of the limit stand in ``signoff/pending``.

==================================== ======================= =========================================
Figure                               Run 12                  Limit or target
==================================== ======================= =========================================
setup slack, func, slow              +0.159 ns               0 at 7.548 ns
setup slack, flow, 7.233 ns          +0.18 ns                0 (second revision, by ECO)
hold slack, worst                    +0.076 ns (shift, fast) 0
clk insertion delay                  2.480 ns                3.0 ns
clk skew over every sink             0.430 ns                0.6 ns
register spread, SRAM lead           0.266 ns, 0.154 to      none, 0.20 to 0.25 ns
                                     0.302 ns
port register skew (sign-off)        0.124 ns                0.5 ns
static IR drop                       0.151% VDD, 0.139% VSS  3%
power on the workload, typical       133.9 mW                none
DRC, LVS, antennas, router           0, clean, 0, 0          0
cells at synthesis                   85,154                  about 33,000 (open)
==================================== ======================= =========================================

The scan shift simulation passed all 16 chains of the routed netlist (928 or 929 flip-flops on each ``clk`` chain,
872 on the ``ing_clk`` chain), and the four-state simulation found ``ing_ready``, ``egr_valid`` and ``egr_last``
known at every sample after both resets. The clock report was seen to fail with its skew limit set to 0.1 ns.

Not checked in this run: the kit's extra DRC rules and metal density, which the configuration leaves out for a design
of this size, and glitch power, since the activity comes from a simulation without cell delays. The rtl check rests
6,595 of its 32,073 compare points on random cycles, which leave 5,867 registers behind ``[[retimed]]`` unchanged.
For those, the flow's proof that the stitched netlist equals the RTL and sign-off's proof that the final netlist
equals the synthesized one carry the comparison (`005-whole-signoff.rst`_).

.. _005-whole-signoff.rst: 005-whole-signoff.rst

Clock tree
----------

The clk tree starts with the designed trunk of six ``sg13g2_buf_16`` from the south-west corner, and below it the tree
builder's branches take 9 or 10 buffer levels to the registers (seen on the reported paths), against the plan's
about five under the fanout limit of 8. Insertion delay stays within its limit at 2.480 ns. Of the 897 clock gates,
826 stand one buffer level above their registers, 70 two levels and one three levels. A shallower tree would need
the builder's branching set by hand, which this pass did not try.

Slack at the second revision's period
-------------------------------------

Run 13 timed the same database with ``PERIOD=7.233`` (``signoff run --only slack``), as a measure of what the ECO
rounds to 138.24 MHz have to recover, and not as a sign-off of that revision. One endpoint of 31,403 misses:
``setup/func/slow_1p08V_125C: -0.14601 ns, u_combiner.x0_symbol[0]/Q to u_combiner.decision_data[18]/D``. Every
other item, hold and recovery included, passes. Recovery on the core reset keeps 1.17 ns at 7.233 ns, though its
distribution is deep: from the reset synchronizer to the far registers it runs through about 30 buffers, most of
them inserted by repair on long tree branches, for about 5.1 ns.

RTL freeze
----------

The runs above asked for no change to the RTL, so the RTL is frozen at commit e8b2316.

=============================== =====================================
``LANES``                       8
cells at synthesis              85,154 (80,947 without buffers and ties)
registers                       14,798
SRAM macros                     16
die                             2979.84 x 1871.10 um, 5.576 mm2
core                            2959.68 x 1848.42 um, 5.471 mm2
utilization at the floorplan    52.0%
utilization after routing       55.4%
=============================== =====================================

Later RTL changes need a reason from a report, a review or a failing test, named in their commit message.
