Integration notes
=================

Vetchling-MUD is delivered as one hardened block, ``vetchling``, for the small-cell NodeB receiver, which places two of
them, one per carrier. The block is flat, with no hardened partition inside it, so its timing needs no flat-timing step
across levels. It ships in two revisions: the base at 132.48 MHz, and a second revision at 138.24 MHz made by ECO rounds
on the base's routed database. This document gives what the chip needs to place, clock, power and time the block. The
measured figures of a layout stand in its handed views and in the run records. Those that the chip must keep are given
here for the layouts of commit 41a17c5, each with the run that measured it. The derivative ``vetchling_lanes12``, built
at 12 lanes for the full voice load, is a block of its own; section Derivative at 12 lanes gives what differs for it,
and section Derivative's second revision does the same for its revision at 138.24 MHz.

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
each corner, from the same root.

Each clock's port budgets count from one reference register of each revision, the same at every corner and in both
modes. The rule that chooses it: among the flip-flops that the clock reaches on its rising edge, not inverted, leaving
out SRAMs and clock gates, the one whose clock arrival (midway between early and late) lies nearest the registers' mean
arrival at the slow, typical and fast corners at once, that is, whose largest distance from the mean over the three
corners is least; names break ties. This is the choice of ``at_mean_arrival`` with the three corners loaded.
``make reference-pins`` makes it once on the routed database with the final extraction (``flow/reference_pins.tcl``)
and writes ``build/vetchling/final/reference_pins.tcl``. The project's constraints read the pins from that file in
every later session of the flow's mode report and of the handed SDCs, which name each revision's pins, the same in
both modes. Sign-off names no such file, so that ``at_mean_arrival`` takes the register at the mean on sign-off's own
extraction at each corner. On the base of commit 5b4a3db the fixed register lay 34 ps from that mean at the slow
corner (run 69), so a chip that times the handed views keeps that much for the difference between extractions.

The handed netlist and SPEF, timed with the handed SDC, give the reference register's early and late arrival at every
corner, and the midpoint of the two stands for the registers' mean. Each Liberty model gives the insertion delay at its
corner. At the outputs, the setup check counts the budget from the reference register's late arrival, as OpenSTA times
it (see Integration check). At the slow corner the project's clock report gives the base's ``clk`` registers a mean
arrival of 2.168 ns, with the latest sink, SRAMs included, at 2.489 ns against the limit of 3.0 ns, and the ``ing_clk``
registers 0.852 ns, with the latest sink at 0.903 ns. The second revision has the same figures on its frozen tree (run
82).

Both resets are active low, assert asynchronously and are released inside the block through synchronizers in each domain
(interface, section Resets), so the chip needs no reset synchronizer of its own. Each may be asserted alone, with the
behaviour the interface document gives.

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

On the testbench's sustained workload (``+test=workload``), with each clock at its own rate, sign-off's power check
gives the base 119.21 mW at 7.548 ns and the second revision 124.04 mW at 7.233 ns, 899.8 and 897.2 pJ per core cycle,
at the typical corner (1.20 V, 25 C, runs 83 and 84). Glitch power is not counted, since the activity comes from a
simulation without cell delays. ``make power-corners`` (``-eco`` for the second revision) gives the slow and fast
corners on the same activity, and ``make power-report`` the share of each part of the block.

Fill
~~~~

The block holds filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) in every free site of its rows, and no decap
cells, since they break the kit's Metal1 spacing rule. It holds no metal or active fill: the GDS has only the cells',
SRAMs' and routing's shapes. Every configuration asks sign-off for the kit's main and extra DRC rules. Sign-off leaves
the extra rules out of a release of a block this size, so they are run on their own, with the SRAM macros' layouts in
the GDS, and the run records give each layout's result under both sets of rules. The density rules are left to the
chip: the kit's density deck includes the minimum density of TopMetal2, which the block does not use, and the block
holds no fill for the others. The chip must fill Activ, GatPoly and Metal1 to TopMetal2 over and inside the block,
outside the SRAM macros, to meet them. Sign-off did not run the density deck on the block.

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

The project's SDCs compute their numbers from the period, source ``/opt/signoff/sdc.tcl`` from the sign-off command's
installation, and take each port budget's reference pin from the revision's ``reference_pins.tcl`` (section Clocks and
resets). The handed SDCs are written instead by the timer after it has read the project's SDC on the final database and
its SPEF, with the clock tree built and clocks propagated, and all three corners loaded. They hold the numbers and the
reference pins as plain values and source nothing, so any STA reads them with the handed netlist alone, at any
corner: one SDC serves all three, since the reference pins are the same at every corner. ``set_driving_cell`` names no
library in them, so the cell is taken from whichever corner's library is loaded.

Each Liberty model is written in a session of its own with only that corner's libraries loaded, so no other corner's
delays reach it, and from the functional SDC less its ``set_driving_cell`` lines, so that the chip's own drivers are not
counted twice. The models leave out path exceptions given with ``-through`` or ``-to``, such as the scan outputs' bound,
so they can be tighter than the block there. The chip's clock tree should allow for the block's insertion delay that the
models give.

The handed SPEF is the flow's extraction, and sign-off extracts afresh. On its own extraction sign-off gives a worst
setup slack of +0.562 ns for the base at 7.548 ns and +0.531 ns for the second revision at 7.233 ns, and a worst hold
slack of +0.097 ns for both, over both modes and every corner (runs 83 and 84). The chip should keep the smaller of
these and its own timing of the handed views as the block's margin.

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
reference pins                      as above                the base's registers,
                                                            chosen again on its own
                                                            database
cells changed from the base         none                    71: 55 resized, 16
                                                            moved (round 1, run 82)
outline, pins, macros, grid, clock  as built                the base's (sign-off's
tree                                                        frozen check and
                                                            ``make check-frozen-grid``)
=================================== ======================= =======================

Metal-only changes
------------------

Both tops carry spare cells for a functional fix after the base layers are fixed (specification, section Spare
cells). Each island holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each of
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_2``, two scan flip-flops
``sg13g2_sdfrbpq_1`` with reset, and three ``sg13g2_tielo``.

==================================== ===================== =====================
Spare cells                          ``vetchling``         ``vetchling_lanes12``
==================================== ===================== =====================
islands                              69                    81
logic cells                          759                   891
flip-flops                           138                   162
tie cells                            207                   243
==================================== ===================== =====================

Spare cells are named ``spare_<island>_<kind>_<n>``, and their ties ``spare_<island>_tie_<n>``.

A spare gate is used by lifting its inputs off its island's tie nets and connecting its output. A spare flip-flop
already has its clock leaf, its reset leaf and its place on a scan chain: a fix rewires only its ``D`` and ``Q``. A
metal-only change may touch Metal1 to Metal5 and their vias, and the Metal1 connections inside the cells' pins; it must
not touch the active, well, implant and polysilicon layers, nor the contact layer, nor move or resize any cell. The
TopMetal1 supply straps stay as they are, and TopMetal2 is the chip's. The block holds no fill, and fill remains the
chip's (section Fill).

Integration check
-----------------

``make integration-check`` (``-eco`` for the second revision) times the handed views in a fresh OpenSTA session for each
mode and corner. The session loads only the handed netlist, the handed SPEF, the kit's Liberty of the cells and SRAMs at
that corner, and the handed SDC. It fails if the SDC sources a file or uses a variable, if a net with a load has no
parasitics, or if the timer warns. Its worst setup and hold slack must equal those of the flow's own report on the same
netlist and SPEF (``make mode-report``) within 5 ps, and a figure missing from either side fails it.

Both sides also print the reference pin of each clock at every mode and corner, and the check fails unless they name
the same one. ``make integration-check-bad`` (``-eco``) runs it on a handed functional SDC with the ``clk`` setup
uncertainty 10 ps larger, on the project's own functional SDC, and on a handed SDC whose ``clk`` budgets count from
another egress register, and passes only if all three fail.

In release 1.1 the check failed at the typical and fast corners, 8 to 54 ps over its bound, for two causes. The handed
SDC, written with three corners loaded, named one reference register, while the flow's report, one corner a session,
took the register nearest that corner's mean. And the layout tool, which made that report, times an output budget
against its reference register's early clock arrival with common-path credit, while OpenSTA, which sign-off and the
chip's STA run, takes the register's late arrival without credit: 40.3 ps apart at the fast corner on release 1.2's
first build, with the same register on both sides. Release 1.2 chooses the register once a revision, and makes the
flow's report in OpenSTA.

In run 82 the check found the 12 figures of each revision within 5 ps of the flow's report, with the same reference
pins on both sides, and failed on all three bad inputs.

Test
----

Scan has 16 chains: chains 0 to 14 on ``clk`` with 940 to 941 flip-flops each, the spare flip-flops included, and chain
15 on ``ing_clk`` with 875 (run 82). Shift runs at 25 MHz with ``scan_en`` and ``test_mode`` at 1. The tester budgets
are a quarter of the shift period at every scan port. Both resets are held inactive through shift, and the test
procedure asserts and releases them only with the clocks stopped. In capture (``test_mode`` at 1, ``scan_en`` at 0) the
RTL's own clock gates stay open and the gates that synthesis added follow their enables, whose sources are all scan
flip-flops and ports, so the netlist captures what the RTL does; the equivalence chain proves this with ``test_mode``
free (run 82).

Derivative at 12 lanes
----------------------

``vetchling_lanes12`` is a block of its own for a chip that carries the full voice load (specification, section
Derivative at 12 lanes). It is one revision at 132.48 MHz, with the base's ports, modes, constraints, port budgets and
test. What differs for the chip is given here, with the figures of its layout of commit 41a17c5.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 3144.96 x 1973.16 um, long side east-west. Every pin keeps the base's direction, edge, layer and order
(``views/vetchling_lanes12/vetchling_lanes12_pins.txt`` equals the base's pin file in those columns). Places are the
base's, spread in proportion along each edge of the larger die:

=============== ========= ======================================================================
Edge            Layer     Pins
=============== ========= ======================================================================
west            Metal3    ``ing_clk``, ``ing_valid``, ``ing_last``, ``ing_data``, ``ing_ready``,
                          413.7 to 723.7 um from the south edge
east            Metal3    ``egr_valid``, ``egr_last``, ``egr_data``, ``egr_ready``, 548.5 to
                          800.9 um from the south edge
south           Metal4    ``clk`` at 14.88 um from the west edge, then the scan, test and reset
                          pins in the base's order up to 199.7 um
=============== ========= ======================================================================

Signals use Metal1 to Metal5 only, and TopMetal2 is free for the chip, as for the base.

Clock arrivals
~~~~~~~~~~~~~~

The reference registers are chosen by the base's rule on the derivative's routed database, and its handed SDCs name
them. At the slow corner the clock report gives the ``clk`` registers a mean arrival of 2.198 ns, with the latest sink
at 2.471 ns, and the ``ing_clk`` registers 0.975 ns, with the latest sink at 1.041 ns (run 82). The ``clk`` mean lies
0.030 ns later than the base's, so a chip that holds both blocks balances each to its own mean.

Power feed
~~~~~~~~~~

The supply straps have the base's layer, width and pitch over the larger die. With the chip's TopMetal2 straps in
VDD and VSS pairs every 151.2 um, as for the base, they give 273 VDD and 252 VSS feed points, which the sign-off
configuration lists:

====== =============================================== ===============================================
Net    Rows (y, um)                                    Columns (x, um)
====== =============================================== ===============================================
VDD    13, from 75.60 to 1890.00 every 151.2           21, from 61.48 to 3085.48 every 151.2
VSS    12, from 151.20 to 1814.40 every 151.2          21, from 23.68 to 3047.68 every 151.2
====== =============================================== ===============================================

The run records give sign-off's static drop on them. On the workload at 3 high-rate and 20 voice users, with glitch
power left out as for the base, its power check gives 137.10 mW at the typical corner, 1,034.8 pJ per core cycle
(run 85).

Views
~~~~~

``make TOP=vetchling_lanes12 handoff`` writes the same views as the base's, named after the cell
``vetchling_lanes12``, into ``build/vetchling_lanes12/handoff/``, each Liberty model in a session of its own with only
its corner loaded. ``make TOP=vetchling_lanes12 views`` copies the LEF, the three Liberty models, the two SDCs and the
pin order into ``views/vetchling_lanes12/``, where sign-off's rebuilt check holds them equal to the built ones.

``make TOP=vetchling_lanes12 integration-check`` found all 12 figures within 5 ps of the flow's report, with the same
reference pins, and failed on all three bad inputs (run 82). Sign-off gives a worst setup slack of +0.428 ns and a
worst hold slack of +0.099 ns, which the chip keeps as for the base (run 85).

Derivative's second revision
----------------------------

``vetchling_lanes12_eco`` is one revision of the derivative at 138.24 MHz, made by one ECO round on the derivative's
routed database (specification, section Second revision of the derivative). It has the derivative's ports, modes,
constraints and test, and what differs from the derivative is given here, with the figures of its layout of commit
41a17c5.

Clock and budgets
~~~~~~~~~~~~~~~~~

As for the base's second revision, only the functional SDC's period-dependent numbers change with the period. The
shift SDC and the ``ing_clk`` budgets are the derivative's, and the reference pins and every measured figure come from
the second revision's own layout.

=================================== ====================================== ==================================
Item                                Derivative                             Second revision
=================================== ====================================== ==================================
build folder                        ``build/vetchling_lanes12``            ``build/vetchling_lanes12_eco``
committed views                     ``views/vetchling_lanes12``            ``views/vetchling_lanes12_eco``
make targets                        ``make TOP=vetchling_lanes12``         ``make TOP=vetchling_lanes12``
                                    ``handoff``,                           ``handoff-eco``,
                                    ``integration-check``                  ``integration-check-eco``
``clk`` period                      7.548 ns                               7.233 ns
``clk`` setup uncertainty           0.227 ns                               0.217 ns
``egr_valid``, ``egr_last``,        3.774 ns                               3.6165 ns
``egr_data`` output delay, max
``egr_ready`` input delay, max      3.3966 ns                              3.25485 ns
reference pins                      as in section Derivative at 12 lanes   chosen again on its own database
cells changed from the derivative   none                                   183: 125 resized, 58 moved
                                                                           (run 82)
outline, pins, macros, grid, clock  as built                               the derivative's (sign-off's
tree                                                                       frozen check and ``make
                                                                           TOP=vetchling_lanes12
                                                                           check-frozen-grid``)
=================================== ====================================== ==================================

Clock arrivals
~~~~~~~~~~~~~~

The reference registers are chosen by the same rule again on the second revision's routed database, and its handed
SDCs name them. At the slow corner the clock report gives the ``clk`` registers a mean arrival of 2.197 ns, with the
latest sink at 2.473 ns, and the ``ing_clk`` figures equal the derivative's (run 82).

Power
~~~~~

The supply straps and feed points are the derivative's, 273 VDD and 252 VSS, which the second revision's sign-off
configuration lists again, and the run records give sign-off's static drop on them. On the workload at 7.233 ns, with
glitch power left out as for the base, its power check gives 142.61 mW at the typical corner, 1,031.5 pJ per core cycle
(run 86).

Views
~~~~~

``make TOP=vetchling_lanes12 handoff-eco`` writes the same views as the derivative's, named after the cell
``vetchling_lanes12``, into ``build/vetchling_lanes12_eco/handoff/``, each Liberty model in a session of its own with
only its corner loaded. ``make TOP=vetchling_lanes12 views-eco`` copies the LEF, the three Liberty models, the two
SDCs and the pin order into ``views/vetchling_lanes12_eco/``, where sign-off's rebuilt check holds them equal to the
built ones. Its pin file equals the derivative's except for the generator line.

``make TOP=vetchling_lanes12 integration-check-eco`` found all 12 figures within 5 ps of the flow's report, with the
same reference pins, and failed on all three bad inputs (run 82). Sign-off gives a worst setup slack of +0.441 ns at
7.233 ns and a worst hold slack of +0.099 ns, which the chip keeps as for the base (run 86).
