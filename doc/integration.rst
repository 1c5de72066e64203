Integration notes
=================

Vetchling-MUD is delivered as one hardened block, ``vetchling``, for the small-cell NodeB receiver, which places two of them, one per carrier. The block is flat, with no hardened partition inside it, so its timing needs no flat-timing step across levels. This document gives what the chip needs to place, clock, power and time the block. Figures name the run of ``runs/index.rst`` that measured them.

Outline and pins
----------------

The die is 2979.84 x 1871.10 um in runs 7 to 12, long side east-west. Pins are on Metal3 along the west and east edges and on Metal4 along the south edge. The order of every pin is that of the final DEF, which ``make route`` writes as ``build/vetchling/final/vetchling.def``.

=============== ========= ======================================================================
Edge            Layer     Pins
=============== ========= ======================================================================
west            Metal3    ``ing_clk``, ``ing_valid``, ``ing_last``, ``ing_data``, ``ing_ready``,
                          about 823 to 867 um from the south edge, facing the front end
east            Metal3    ``egr_valid``, ``egr_last``, ``egr_data``, ``egr_ready``, about 1,150 to
                          1,394 um from the south edge, facing the rake receiver
south           Metal4    ``clk`` at 14.88 um from the west edge, then ``scan_in``, ``scan_out``,
                          ``ing_rst_n``, ``test_mode``, ``rst_n`` and ``scan_en`` within 200 um
=============== ========= ======================================================================

Signals use Metal1 to Metal5 only. TopMetal2 is free for the chip over the whole block.

Clocks and resets
-----------------

``clk`` enters at the south-west corner, next to the chip's clock generator. Its insertion delay inside the block was 2.664 ns at the slow corner in run 7, against the limit of 3.0 ns. The chip's tree must match the rake receiver's registers to that figure on the same root. ``ing_clk`` comes from the front end and is asynchronous to ``clk``. Its insertion delay is 0.817 ns (run 7).

Both resets are active low, assert asynchronously and are released inside the block through two-stage synchronizers, so the chip needs no reset synchronizer of its own. Each may be asserted alone, with the behaviour the interface document gives.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, every 75.6 um, with VDD and VSS alternating. The chip feeds them where its horizontal TopMetal2 straps cross them. Sign-off assumes chip straps in VDD and VSS pairs every 151.2 um, VSS half a pitch above VDD, each feeding every other TopMetal1 strap of its net (``power.sources`` in ``signoff/vetchling.toml``, written by ``scripts/feed_points``). A chip grid with a coarser pitch must be checked again for drop. The static IR drop limit of 3% per rail is the block's own share, since the chip's grid adds its drop to it.

Each SRAM's ``VDD!`` and ``VDDARRAY!`` join VDD inside the block.

Timing views
------------

The constraints are ``constraints/vetchling_func.sdc`` and ``constraints/vetchling_shift.sdc``. The core period is the Tcl or environment variable ``PERIOD`` (7.548 ns, and 7.233 ns for the second revision). Port budgets count from the mean clock arrival at the block's registers, so the chip's budget of the same interface should be the complement of these:

============================ =========== ==========================================
Ports                        Clock       Budget outside the block
============================ =========== ==========================================
``ing_valid``, ``ing_last``, ing_clk     input delay 7.3 ns
``ing_data``
``ing_ready``                ing_clk     output delay 6.5 ns
``egr_valid``, ``egr_last``, clk         output delay 50% of the period
``egr_data``
``egr_ready``                clk         input delay 45% of the period
============================ =========== ==========================================

``make handoff`` writes the views of the routed block into ``build/vetchling/handoff/``: the GDS, the abstract LEF
(``write_abstract_lef -bloat_occupied_layers``), the netlist with and without supply connections, the SPEF of the
final extraction, both mode SDCs, and a Liberty model for each of the slow (1.08 V, 125 C), typical (1.20 V, 25 C)
and fast (1.32 V, -40 C) corners. Each model is written in a session of its own with only that corner's libraries
loaded, so no other corner's delays reach it, and from the functional SDC less its ``set_driving_cell`` lines, so
that the chip's own drivers are not counted twice. The chip's clock tree should allow for the block's insertion
delay that the models give.

Every signal port but the clocks meets one buffer at its pin, so the chip sees one cell's input load on each input
and one cell's drive on each output.

Test
----

Scan has 16 chains: chains 0 to 14 on ``clk`` with 928 to 929 flip-flops each (runs 7 and 10), and chain 15 on ``ing_clk`` with 872. Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` at 1. The tester budgets are a quarter of the shift period at every scan port. Both resets are held inactive through shift; the test procedure asserts and releases them only with the clocks stopped.
