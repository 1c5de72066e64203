The kit's full rule deck
========================

Up to release 1.4 every configuration signed off with ``extra_rules = false``, so sign-off ran the kit's main DRC
rules and none of its extra ones. All four configurations now set ``extra_rules = true``.

Markers on release 1.4's layout
-------------------------------

Run 45 ran ``signoff run signoff/vetchling.toml --only drc -j 8`` with the extra rules, and the same for
``vetchling_lanes12``, each with an ``--out`` of its own, on a working build of commit 0f69518. Its synthesized
netlists and routed DEFs have the MD5 of a build of a clean clone of release 1.4's commit b8c9e3e made on the same
machine. Sign-off splits the extra rules into six decks (``extra0`` to ``extra5``) and runs the main rules as a
tiled back-end deck, a front-end deck and a well deck, each in KLayout.

============== ================== =================== ================================================
Deck           ``vetchling``      ``vetchling_``      Markers
                                  ``lanes12``
============== ================== =================== ================================================
main, back end 2,070              2,070               M2.b (Metal2 space 0.21 um), all along one seam
main, wells    8                  not finished        NW.b1 (1.8 um of PWell between NWells of
                                                      different nets), at the same seam
main, front    0                  not finished
extra1, 2      0                  0
extra4, 5      0                  not finished
extra0, 3      not finished       not finished
============== ================== =================== ================================================

The derivative's run was stopped once its main back-end deck had shown the same markers, to free memory for the
rebuild, and the base's once the fix was known, with ``extra0`` and ``extra3`` still running. Release 1.4's own
sign-off (run 44, with ``extra_rules = false``) had passed DRC on these layouts. Why its main back-end deck found
nothing where run 45's found the M2.b markers was not established.

Every marker lay on the line y = 934.55 um of the base, from x = 1304 to 2729 um, where the two pairs of regeneration
sums (``RM_IHPSG13_2P_256x32_c2_bm_bist``) stood back to back. The kit's macro holds Metal2 0.03 um inside its top
edge and NWell on it, so the abutted pair left 0.06 um between Metal2 shapes of the two macros and NWells touching
across the seam. The router had drawn nothing there. The cause was the floorplan, which placed the north macro of
each pair at the south macro's top edge.

The floorplan now places the north macro of each pair on the next row line, 2.665 um up, which clears the Metal2
spacing and the 1.8 um between NWells of different nets. Synthesis is unchanged, and every routed DEF changes.

Sign-off of the new layouts
---------------------------

Run 46 signed off the base on the new floorplan with every check and ``--record`` (``-j 8``) and ended with
``SIGNOFF PASS vetchling: 30 passed; not applicable: frozen, levels, faults, record``. The DRC passed with the main
and extra rules, without a marker in any of the nine decks. Its routed DEF has the MD5 of the final base. Setup at
7.548 ns rose from +0.640 ns to +0.920 ns, hold is +0.129 ns, and the wire length grew by 0.9% to 6.619 m.

============================= ============================= =============================
Deck                          Release 1.4's layout (run 45) Present layout (run 46)
============================= ============================= =============================
main, back end: M2.b          2,070                         0
main, wells: NW.b1            8                             0
main, front end               0                             0
extra0 to extra5              0 where finished              0
============================= ============================= =============================

Run 47 did the same for the derivative beside run 46 and was stopped at 837 s by the kernel, out of memory, when a
density run and a layout session had joined the two sign-offs (47.3 GB used of 48). Before the stop its electrical
check failed at the slow corner: ``rebuffer46182/Y`` of the derivative drove 320.7 fF against the limit of 300 fF.
That inverter (``sg13g2_inv_1``) had been made by the setup repair of the route-repair stage, after the routed
extraction was loaded, and a net made there has no wires in that extraction. It drove one inverter 722 um away
(Manhattan). The
route-repair stage now repairs setup by sizing and pin swaps alone (``flow/route_repair.tcl``), while the earlier
stages keep their buffering. The base's routed DEF is unchanged by this, and the derivative's changes.

Run 48 recorded the figures of the other three configurations with ``--record --only`` on the timing, power, size,
routing, frozen and goal checks, and on the bench, coverage and mutation checks for the derivative. The derivative's
electrical check then passed (19 of 19), and its mutation check with the bench's new cycle-count check caught 26 of
30 in the whole draw and 15 of 20 in control logic, with the same nine survivors as before. Its ``rebuilt`` check
failed, since the derivative's views were copied from the new build only after that run had compared them; they were
committed in b85a41c. A second pass with the goal check added recorded the second revisions' ECO change counts and
energy, and the base's figures, which equal run 46's.

Time and memory
---------------

In run 46 the DRC began 9 minutes into the sign-off. The nine decks ran side by side within the sign-off's eight
jobs, each in one KLayout process of 1 to 5 GB. All but one had ended after 55 minutes (``extra1`` after 14, ``extra2`` after 21,
``extra5`` after 34, ``extra4`` after 46, ``extra3`` after 55 with its start held back by the job limit, the main
back-end deck after 25, front end and wells after 43 and 32). ``extra0``, which holds the front-end rules of the
extra set on one core, ran for 69 minutes and set the sign-off's wall time, 4,738 s. The sign-off's own
process reached 9 to 10 GB, and one sign-off took about 20 GB at its heaviest. Two sign-offs at eight jobs each,
with a layout session and a density run beside them, used 47.3 GB and lost one process to the kernel.

``make signoff`` therefore builds and checks the base and the derivative side by side, with six jobs for each
sign-off, and the base signs off before its project checks while the derivative checks first, so that the heavy
first twenty minutes of their sign-offs fall apart. At ``--release`` sign-off then left the extra rules out, as it
does for a release of over 10,000 cells, so the release run took 7,925 s and the extra rules ran in sign-off runs of
their own (`Release 1.5 <020-release-run.rst>`__).

What was not run
----------------

The kit's density deck (``--density_only``) was started once on the base's GDS and stopped after 9 minutes to free
memory, so the block's density was not measured. Sign-off leaves density out, and the chip's fill must meet it
(``doc/integration.rst``, Fill).
