First synthesis and the lane count
==================================

The first synthesis of the whole RTL, with registers kept one to one and plain flip-flops that the layout later swaps for scan flip-flops, counted 103,432 cells and 17,318 registers at ``LANES`` = 12 (RTL of commit 75bca92, slow-corner Liberty, ``tools/synth.tcl``). The plan expected about 33,000 cells. The same synthesis at ``LANES`` = 8 counted 84,465 cells and 14,230 registers, and the synthesis estimate met 7.548 ns with 0.02 ns to spare.

=========== ======== ========= ======================= =====================================
``LANES``   Cells    Registers Area of cells (mm2)     Full load
=========== ======== ========= ======================= =====================================
12          103,432  17,318    1.672                   3 high-rate and 20 voice users
8           84,465   14,230    1.366                   3 high-rate and 18 voice users
=========== ======== ========= ======================= =====================================

``LANES`` was set to 8, the setting nearest the planned figure. The count stays far above it for reasons that lanes do not move. The combiner alone is about 24,000 cells, because the specified arithmetic keeps 16-bit estimates, 26-bit weighted sums and a 16-bit gain through eight shared multipliers. The residual update's interpolation adds eight 17 x 8 multipliers, and the regeneration tree holds wide sums for both antennas and phases. The library has no flip-flop with an enable, so every held register carries a feedback multiplexer or a clock gate, and the edge units and SRAM wrappers hold about 4,300 registers of their own. No function was cut and nothing was added to move the count. The figure stands as an open item in ``signoff/pending`` under ``vetchling-cells``, with the attempts that follow recorded here.

The sign-off size check allows 1.5 times the locked 66,000 cells, so 84,465 is within it.
