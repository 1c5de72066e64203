Building and checking
=====================

The project is built with make from a clean checkout. Each stage is redone only when the content of its inputs changes, so ``build/`` may be a link to a cache folder. The project needs the installed ``signoff`` command, which is its sign-off, and OpenROAD, OpenSTA, KLayout and Verilator. The synthesis, layout, simulation and equivalence tools, their versions and the steps that each runs are given in ``tools/README.rst``.

Every target works on the base, ``vetchling``, by default. ``make TOP=vetchling_lanes12 <target>`` runs the same target on the derivative at 12 lanes, into ``build/vetchling_lanes12/``, and the second revision's targets work on it as on the base.

Main targets
------------

=================================== ==============================================================================
Target                              What it does
=================================== ==============================================================================
``make ci``                         the test command, run by ``.ci/run``: sign-off's lock, design, bench, coverage
                                    and mutation checks, the flow through global placement with scan stitched, the
                                    floorplan and scan checks, equivalence of the stitched netlist with the RTL,
                                    sign-off's early checks on the placed DEF, the scan shift, reset and gate-enable
                                    checks and their self-tests, and the same for the derivative
                                    (``make ci-derivative``)
``make flow``                       the flow to the trial clock tree, with both modes timed behind it
``make route``                      the routed database, DEF, GDS and picture of the first revision
``make eco``                        the second revision, by the ECO rounds on the first revision's routed database
``make handoff``, ``handoff-eco``   each revision's views for the chip: GDS, LEF, Liberty for each corner, netlist,
                                    SPEF, the stand-alone SDC of each mode and the pin order
``make views``, ``views-eco``       the small views copied into ``views/``
``make signoff``                    everything above for both tops, then sign-off of the four configurations and the
                                    project's own checks on the four routed netlists
``make signoff-derivative``         the same for the derivative alone
``make bench``                      sign-off's function checks on the RTL alone
=================================== ==============================================================================

``make signoff SIGNOFF_FLAGS=--release`` applies the release bars. It builds, signs off and checks the base and the derivative side by side, each into a log of its own (``build/signoff/vetchling.log`` and ``build/signoff/vetchling_lanes12.log``), printed when both have ended. Within a top, the first revision is signed off and then the second. Every part runs even when an earlier one fails, and the target fails if any did.

Project checks
--------------

=============================================== ==================================================================
Target                                          What it checks
=============================================== ==================================================================
``scan-shift-final``, ``eco-scan-shift``        the 16 chains shift on the routed netlist
``reset-xcheck-final``, ``eco-reset-xcheck``    no control output is unknown after reset, in four-state simulation
``gate-enables``, ``eco-gate-enables``          the enables of synthesis's clock gates come from scan registers and
                                                ports alone
``clock-report``, ``eco-clock-report``          insertion, skew and SRAM clock lead of the routed tree, and hold and
                                                setup at the SRAMs
``check-frozen-grid``                           the second revision keeps the first one's macros and supply wiring
``integration-check``, ``-eco``                 the handed views time the block within 5 ps of the routed netlist
``equivalence-final``                           the routed netlist is proved equal to the RTL through the stitched
                                                netlist, with ``scan_en`` at 0 and ``test_mode`` free
``equivalence-revisions``                       the second revision's routed netlist is proved equal to the first's
``reset-split``, ``reset-split-eco``            in a timed gate-level sweep of the first revision, or of the second
                                                with ``clk`` at its period (slow corner, SDF from the routed
                                                database), no reset's fall splits a capture in the other clock
                                                domain
=============================================== ==================================================================

Each check has a bad-input run of its own, a target ending in ``-bad`` or a self-test for the scan and reset checks, and ``make signoff`` runs those of the routed netlists too.

Reports
-------

``make reference-pins`` (``-eco``) chooses each revision's reference registers for the port budgets. ``make mode-report`` (``-eco``) times the routed netlist in OpenSTA at every mode and corner. ``make power-report`` (``-eco``) gives the power of the routed database on the workload by group, unit and register enable, and ``make power-corners`` (``-eco``) gives it at the slow and fast corners. ``make size-report`` counts cells and registers by unit, and is not part of ``make signoff``.
