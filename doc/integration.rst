Integration notes
=================

Vetchling-MUD is delivered as one hardened block, ``vetchling``, for the small-cell NodeB receiver, which places two of
them, one per carrier. The block is flat, with no hardened partition inside it, so its timing needs no flat-timing step
across levels. It ships in two revisions: the base at 132.48 MHz, and a second revision at 138.24 MHz made by ECO rounds
on the base's routed database. This document gives what the chip needs to place, clock, power and time the block, at
release 1.1, whose synthesis gates the clock of 2,662 more registers and whose clock tree was rebuilt below the trunk.
The outline, pins, SRAM places and supply grid are those of release 1.0. Each figure names the run, or the make target
and commit, that measured it.

Outline and pins
----------------

The die is 2979.84 x 1871.10 um, long side east-west, fixed at RTL freeze for both revisions. Pins are on Metal3 along
the west and east edges and on Metal4 along the south edge. The floorplan fixes every pin where release 1.0 placed it
(``flow/pin_places.txt``), so the pin file of release 1.1 (``make handoff`` at commit c247010) equals release 1.0's
line for line. The second revision keeps every pin of the base: its pin file equals the base's.

=============== ========= ======================================================================
Edge            Layer     Pins
=============== ========= ======================================================================
west            Metal3    ``ing_clk``, ``ing_valid``, ``ing_last``, ``ing_data``, ``ing_ready``,
                          392.3 to 686.3 um from the south edge, facing the front end
east            Metal3    ``egr_valid``, ``egr_last``, ``egr_data``, ``egr_ready``, 520.0 to
                          759.4 um from the south edge, facing the rake receiver
south           Metal4    ``clk`` at 14.88 um from the west edge, then ``scan_in``, ``scan_out``,
                          ``ing_rst_n``, ``test_mode``, ``rst_n`` and ``scan_en`` up to 189.1 um
=============== ========= ======================================================================

The exact order is in ``views/vetchling/vetchling_pins.txt``, which ``make handoff`` writes from the final DEF. Each
signal pin has a row with its direction, edge, layer, its order along the edge and the centre of its shape in um from
the die's lower left corner. Order counts from the south end of the west and east edges and from the west end of the
south edge. The second revision's file, ``views/vetchling_eco/vetchling_pins.txt``, is written the same way from its own
final DEF by ``make handoff-eco``.

Signals use Metal1 to Metal5 only. TopMetal2 is free for the chip over the whole block.

Clocks and resets
-----------------

``clk`` enters at the south-west corner, next to the chip's clock generator. ``ing_clk`` comes from the front end on the
west edge and is asynchronous to ``clk``. The port budgets of each clock count from the mean arrival of that clock at the
block's registers, so the chip's tree must bring the rake receiver's registers to the block's mean ``clk`` arrival, at
each corner, from the same root. The latest sink, SRAMs included, is given for the limit of 3.0 ns on insertion delay.

The table gives the arrival from the clock pin in ns, as the flow's report (``make mode-report``, functional mode) reads
it on the final database and its SPEF, one corner a session. The reference columns give the arrival at the register
that the handed SDC names as reference pin, read by the integration check in OpenSTA (``make integration-check``).
Both ran at commit c247010, on the databases of runs 30 and 31; the second revision's columns are from ``make
mode-report-eco`` and ``make integration-check-eco``. The ECO round resized no clock cell, so the two trees differ
only by the loads of the resized cells.

======= ====== ======= ======= ========= ======= ======= =========
Clock   Corner Base                      Second revision
------- ------ ------------------------- -------------------------
(ns)           mean    latest  reference mean    latest  reference
======= ====== ======= ======= ========= ======= ======= =========
clk     slow   1.9840  2.2441  1.9834    1.9858  2.2456  1.9853
clk     typ    1.2712  1.4663  1.2708    1.2722  1.4671  1.2718
clk     fast   0.8710  1.0227  0.8717    0.8716  1.0231  0.8719
ing_clk slow   0.7048  0.7598  0.7046    0.7048  0.7598  0.7046
ing_clk typ    0.4427  0.4794  0.4429    0.4427  0.4794  0.4429
ing_clk fast   0.2955  0.3203  0.2955    0.2955  0.3203  0.2955
======= ====== ======= ======= ========= ======= ======= =========

Both resets are active low, assert asynchronously and are released inside the block through two-stage synchronizers, so
the chip needs no reset synchronizer of its own. Each may be asserted alone, with the behaviour the interface document
gives.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, every 75.6 um, with VDD and VSS alternating. The
chip feeds them where its horizontal TopMetal2 straps cross them. The IR-drop figure of sign-off assumes chip straps in
VDD and VSS pairs every 151.2 um, VSS half a pitch above VDD, each feeding every other TopMetal1 strap of its net. That
gives 240 feed points a net, listed under ``power.sources`` in the sign-off configuration:

====== =============================================== ===============================================
Net    Rows (y, um)                                    Columns (x, um)
====== =============================================== ===============================================
VDD    12, from 75.60 to 1738.80 every 151.2           20, from 61.48 to 2934.28 every 151.2
VSS    12, from 151.20 to 1814.40 every 151.2          20, from 23.68 to 2896.48 every 151.2
====== =============================================== ===============================================

``scripts/feed_points`` prints this list from a DEF. On the base's placed DEF (``build/vetchling/pdn.def``) and on its
final DEF it prints the same points, and it prints them again from the second revision's final DEF
(``build/vetchling_eco/final/vetchling.def``, whose grid ``make check-frozen-grid`` finds equal to the base's), so
the second revision's sign-off configuration lists the same feed points. A chip grid with a coarser pitch must be checked
again for drop. The static IR drop limit of 3% per rail is the block's own share, since the chip's grid adds its drop
to it.

Each SRAM's ``VDD!`` and ``VDDARRAY!`` join VDD inside the block.

The block's power on the testbench's sustained workload (``+test=workload``), with each clock at its own rate, is given
below. The typical figures are sign-off's power check (runs 30 and 31, commit c247010). The slow and fast figures are
``make power-corners`` and ``make power-corners-eco`` on the same activity, at the corner's Liberty and the extraction
scaled as for timing. Glitch power is not counted, since the activity comes from a simulation without cell delays.

=========================== ================= ================= ==========================================
Corner                      Base, 7.548 ns    Second, 7.233 ns  Energy per core cycle, base and second
=========================== ================= ================= ==========================================
typical, 1.20 V, 25 C       117.81 mW         122.57 mW         889.2 pJ and 886.6 pJ
slow, 1.08 V, 125 C         97.76 mW          101.71 mW         737.9 pJ and 735.7 pJ
fast, 1.32 V, -40 C         145.80 mW         151.71 mW         1,100.5 pJ and 1,097.3 pJ
=========================== ================= ================= ==========================================

Of the base's typical figure (``make power-report``, 118.07 mW), register clock pins draw 35.5 mW, register data
17.2 mW, clock buffers 23.6 mW, clock gates 4.4 mW, the SRAMs 23.7 mW and the rest of the logic 13.7 mW. Release 1.0
drew 136.0 and 141.5 mW at the typical corner.

Fill
~~~~

The block holds filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) in every free site of its rows, and no decap
cells, since they break the kit's Metal1 spacing rule. It holds no metal or active fill: the GDS has only the cells',
SRAMs' and routing's shapes. The chip must fill Activ, GatPoly and Metal1 to TopMetal2 over and inside the block, outside the
SRAM macros, to meet the kit's density rules. Sign-off ran DRC and LVS on the block without the
kit's extra rules, which its configuration leaves out for a design of over 10,000 cells, and without a density check,
so neither density nor those rules were checked on the block.

Timing views
------------

``make handoff`` writes the views of the base into ``build/vetchling/handoff/``, and ``make handoff-eco`` those of the
second revision into ``build/vetchling_eco/handoff/``, with the same file names. ``make views`` and ``make views-eco``
copy the small views into ``views/vetchling/`` and ``views/vetchling_eco/``, where sign-off's rebuilt check holds them
equal to the built ones. The GDS, netlists and SPEF stay build outputs.

=============================== ============================================================== ==========
File                            Content                                                        Committed
=============================== ============================================================== ==========
``vetchling.gds``               layout, with the cells' and SRAMs' own layouts merged           no
``vetchling.lef``               abstract (``write_abstract_lef -bloat_occupied_layers``)        yes
``vetchling_<corner>.lib``      Liberty model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and     yes
                                ``fast_1p32V_m40C``
``vetchling.v``                 netlist for timing                                              no
``vetchling_pg.v``              netlist with supply connections                                 no
``vetchling.spef``              parasitics of the final extraction                              no
``vetchling_func.sdc``          functional constraints, stand-alone                             yes
``vetchling_shift.sdc``         scan shift constraints, stand-alone                             yes
``vetchling_pins.txt``          pin order                                                       yes
=============================== ============================================================== ==========

The project's SDCs compute their numbers from the period and find each port budget's reference pin through
``/opt/signoff/sdc.tcl``, which they source from the sign-off command's installation. The handed SDCs are written instead by the timer after it has read the project's SDC on the
final database and its SPEF, with the clock tree built and clocks propagated, and all three corners loaded. They hold the
numbers and the reference pins as plain values and source nothing, so any STA reads them with the handed netlist alone.
``set_driving_cell`` names no library in them, so the cell is taken from whichever corner's library is loaded. The
reference pins are ``u_egress_packer.read_pointer[1]$_DFFE_PP0P_/CLK`` in the base and
``g_lane[4].u_regenerator_lane.x_current[41]$_DFF_P_/CLK`` in the second revision for ``clk``, and
``u_ingress_fifo.accepted_data_q[46]$_DFF_P_/CLK`` in both for ``ing_clk`` (views of commit c247010).

Each Liberty model is written in a session of its own with only that corner's libraries loaded, so no other corner's
delays reach it, and from the functional SDC less its ``set_driving_cell`` lines, so that the chip's own drivers are not
counted twice. The models leave out path exceptions given with ``-through`` or ``-to``, such as the scan outputs' bound,
so they can be tighter than the block there. The chip's clock tree should allow for the block's insertion delay that the
models give.

The handed SPEF is the flow's extraction. Sign-off extracts afresh and found less setup slack: +0.159 ns in the
functional mode at the slow corner in run 12, where the flow's report reads +0.484 ns on the handed SPEF. The chip should
keep sign-off's figure as the block's margin.

Every signal port but the clocks meets one buffer at its pin, so the chip sees one cell's input load on each input and
one cell's drive on each output. Port budgets count from the mean clock arrival, so the chip's budget of the same
interface should be the complement of these:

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

Revisions
---------

The second revision is the base's routed database after ECO rounds, timed with ``PERIOD=7.233`` in the same
constraints. Only the functional SDC's period-dependent numbers change with the period. The shift SDC and the
``ing_clk`` budgets are the same in both, and the crossing bound of 7.0 ns lies under either core period. The numbers in
the table follow from the functional SDC at each period: the setup uncertainty is 30 ps per ns of period, rounded up to
the next ps. The reference pins and every measured figure come from each revision's own layout.

=================================== ======================= =======================
Item                                Base                    Second revision
=================================== ======================= =======================
build folder                        ``build/vetchling``     ``build/vetchling_eco``
committed views                     ``views/vetchling``     ``views/vetchling_eco``
make targets                        ``handoff``,            ``handoff-eco``,
                                    ``integration-check``   ``integration-check-eco``
``clk`` period                      7.548 ns                7.233 ns
``clk`` setup uncertainty           0.227 ns                0.217 ns
``egr_valid``, ``egr_last``,        3.774 ns                3.6165 ns
``egr_data`` output delay, max
``egr_ready`` input delay, max      3.3966 ns               3.25485 ns
reference pins                      as above                as above
cells changed from the base         none                    34 resized, 2 of them
                                                            also shifted (round 1)
outline, pins, macros, grid, clock  as built                the base's (sign-off's
tree                                                        frozen check and
                                                            ``make check-frozen-grid``)
=================================== ======================= =======================

Integration check
-----------------

``make integration-check`` (``-eco`` for the second revision) times the handed views in a fresh OpenSTA session for each
mode and corner. The session loads only the handed netlist, the handed SPEF, the kit's Liberty of the cells and SRAMs at
that corner, and the handed SDC. It fails if the SDC sources a file or uses a variable, if a net with a load has no
parasitics, or if the timer warns. Its worst setup and hold slack must equal those of the flow's own report on the same
netlist and SPEF (``make mode-report``) within 5 ps, and a figure missing from either side fails it.
``make integration-check-bad`` runs it on a handed functional SDC with the ``clk`` setup uncertainty 10 ps larger, and on
the project's own functional SDC, and passes only if both fail. At commit 91d47b4 it failed on the first by 9.3 ps of
setup at the slow corner, and refused the second.

The figures below are worst slack in ns, from ``make integration-check`` and ``make integration-check-eco`` at commit
c247010. Every figure of the slow corner and of the shift mode is within 1.3 ps of the flow's. The functional setup
figures at the typical and fast corners are 8 to 54 ps above the flow's, and the check fails there. Their worst paths
are the egress outputs, whose budget counts from one reference register. The flow's report, one corner a session,
takes the register nearest that corner's mean clock arrival, while the handed SDC names one register for all three
corners. Both arrive within 1 ps of the mean, but the output check takes the early arrival and the common-path credit
shared with the launching register, which differ between the two registers. The slack at those corners is above 2.6
ns, so the chip can take the handed SDC as it is.

===== ====== ====== ========= ========== ========== ============ ============
Mode  Corner Slack  Base,     Base,      Difference Second, flow Second,
                    flow      handed                             handed
===== ====== ====== ========= ========== ========== ============ ============
func  slow   setup  0.5239    0.5242     +0.0003    0.5484       0.5492
func  slow   hold   0.2915    0.2911     -0.0004    0.2915       0.2911
func  typ    setup  2.7568    2.7813     +0.0245    2.6095       2.6176
func  typ    hold   0.1929    0.1929     +0.0000    0.1929       0.1929
func  fast   setup  3.0461    3.1000     +0.0539    2.8988       2.9523
func  fast   hold   0.1110    0.1110     +0.0000    0.1110       0.1110
shift slow   setup  4.1789    4.1798     +0.0009    4.1789       4.1798
shift slow   hold   0.3519    0.3532     +0.0013    0.3532       0.3532
shift typ    setup  5.3444    5.3443     -0.0001    5.3444       5.3443
shift typ    hold   0.1929    0.1929     +0.0000    0.1929       0.1929
shift fast   setup  5.9848    5.9848     +0.0000    5.9848       5.9848
shift fast   hold   0.1110    0.1110     +0.0000    0.1110       0.1110
===== ====== ====== ========= ========== ========== ============ ============

Test
----

Scan has 16 chains: chains 0 to 14 on ``clk`` with 928 to 929 flip-flops each (runs 7 and 10), and chain 15 on
``ing_clk`` with 872. Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` at 1. The tester budgets are a quarter of
the shift period at every scan port. Both resets are held inactive through shift, and the test procedure asserts and
releases them only with the clocks stopped.
