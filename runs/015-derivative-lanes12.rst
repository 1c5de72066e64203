Derivative at 12 lanes: first synthesis, floorplan, trial tree and closure
==========================================================================

``vetchling_lanes12`` is the RTL of the base at ``LANES`` = 12 under a top of its own. The runs below were made on
this machine from the working tree at the commits named, with ``THREADS=8``; ``make TOP=vetchling_lanes12`` runs the
base's stage scripts on it. The base's synthesized netlist and the DEFs of both released revisions, rebuilt with the
same scripts (commit 76643ce), are byte-identical to release 1.2's.

First synthesis
---------------

Synthesis of commit 4746e74 gives 98,607 cells, 18,151 of them registers, against the planned 99,000 (94,446 logic
cells, 4,127 buffers, 18 tie cells and 16 macros; ``make TOP=vetchling_lanes12 size-report``). The base has 80,337
cells and 14,798 registers. The four extra lane pairs account for 13,574 of the 18,270 cells added, the combiner
with its wider selectors for 1,791 and the regeneration tree of 12 inputs for 2,915.

The size report's cross-check fails on the derivative by one register: the synthesis that keeps module borders
drops ``u_stage_scheduler.finger_on[0]``, which the flow's netlist keeps (727 against 726 in the stage scheduler).
The flow's netlist is the one proved equal to the RTL, so the miss is in the border-keeping synthesis; it is listed
and not masked.

Floorplan and trial tree
------------------------

The core is 3124.80 x 1950.48 um (1.60:1) in a die of 3144.96 x 1973.16 um, sized from the derivative's netlist after
scan swap: 1,932,984 um2 of cells and 1,236,234 um2 of macros, 52.0% at the floorplan. The macro rows are the base's.
The 165 um that the core gains in width stand between each antenna's input pair and its successive buffer, and the
102 um of height go to the lane bands. ``make check-floorplan`` passes every item, among them each of the seven macro
rows inside the core with its halos and every SRAM pin edge facing at least 108 um of cells.

======================================== ================ =================
Figure (slow corner)                     Trial tree       Target
======================================== ================ =================
``clk`` insertion                        2.665 ns         at most 3.0 ns
skew over every ``clk`` sink             0.536 ns         at most 0.6 ns
SRAM clock lead over the registers' mean 0.139 to 0.242   0.20 to 0.25 ns
setup WNS at 7.548 ns, stitched netlist  +0.22 ns         within 5% of the
                                                          period
clock gate enables at 7.233 ns           +0.95 ns         closed
======================================== ================ =================

One SRAM pin led by 0.139 ns on the trial tree; the real tree feeds each SRAM again, so the floorplan was kept.

Closure
-------

The first route of the derivative (commit 76643ce) met every flow figure without a change to the RTL: setup +0.38 ns
at 7.548 ns and +0.08 ns at 7.233 ns, hold +0.37 and +0.11 ns at the slow and fast corners, insertion 2.543 ns, skew
0.534 ns, no router violation and no antenna. The 12-way lane selectors, the fan-out groups and the four-level
regeneration tree needed no RTL change.

The SRAM clock lead moved from 0.189 to 0.246 ns on the tree to 0.146 to 0.312 ns after detailed routing, as on the
base. The repair's feed trials, judged on placement estimates, left 7 pins below 0.20 ns. A last step of the repair
(``flow/macro_lead_routed.tcl``) now tries each size where the buffer stands, then eight rounds of other feeds, each
round routed and extracted, and routes the best that it saw. Five pins came in; two stay at 0.197 ns
(``u_residual_a0_pic1`` and ``u_residual_a1_sic``), whose eight tried feeds gave 0.07 to 0.15 ns or no better.
They are listed in signoff/pending. Hold into the SRAMs is met (0.38 ns slow, 0.14 ns fast).

============================ ==================== ====================
Figure                       after the repair     after routed trials
============================ ==================== ====================
SRAM clock lead              0.164 to 0.243 ns    0.197 to 0.243 ns
pins outside 0.20 to 0.25 ns 7                    2
setup WNS at 7.548 ns (flow) +0.38 ns             +0.38 ns
hold at slow, fast (flow)    +0.38, +0.11 ns      +0.37, +0.11 ns
============================ ==================== ====================

Sign-off
--------

Run 39 signed off the routed derivative of the working build at commit f508596 with ``--record``
(``runs/excerpts/run39-signoff.txt``): SIGNOFF PASS vetchling_lanes12, 29 checks passed, with frozen, rebuilt,
levels, faults and record not applicable. A first sign-off on the same layout, made while the bench was being
edited, failed in mutants and gate simulation, because its simulations were compiled from three different states of
the bench; it is not counted.

=============================== ====================== ======================
Figure (sign-off)               ``vetchling_lanes12``  ``vetchling``
                                (run 39)               (run 37)
=============================== ====================== ======================
setup slack at 7.548 ns         +0.455 ns              +0.640 ns
hold slack, worst               +0.101 ns              +0.079 ns
clock latency, skew             2.114 ns, 0.401 ns     skew 0.306 ns
static IR drop, worst rail      0.140%                 0.107%
power on the workload, typical  135.88 mW              117.51 mW
energy per core cycle           1,025.6 pJ             887.0 pJ
block cycles of the full load   6,572 (3 + 20 users)   7,752 (3 + 18 users)
=============================== ====================== ======================

Hand-off and checks on the routed derivative
---------------------------------------------

Run 40, on the same working build at commit dccfdd2 (40 min), made the hand-off views with
``make TOP=vetchling_lanes12 handoff views`` and then ran ``make TOP=vetchling_lanes12 signoff-derivative``, which
ended with exit 0:

- ``signoff run signoff/vetchling_lanes12.toml``: SIGNOFF PASS vetchling_lanes12, 31 passed (rebuilt 7 of 7 now
  that the views are committed); frozen, levels and faults not applicable. Every figure equals run 39's.
- On the present routed netlist, after the routed lead trials: the gate-enable check (+0.96 ns at 7.548 ns, +0.65 ns
  at 7.233 ns over 2,056 gates in the flow's report) and its bad run; scan shift of 16 chains (1,216 shift cycles),
  the four-state reset check and their self-tests; the clock report (insertion 2.543 ns, skew 0.534 ns, SRAM lead
  0.197 to 0.243 ns, SRAM hold +0.370 and +0.110 ns) and its bad run with a skew limit of 0.1 ns; the integration
  check, all 12 figures equal to the flow's report with the same reference pins, and its three bad inputs; the proof
  of the routed netlist against the stitched one (EQUIVALENT, exit 0) and its bad run with one gate changed from
  NAND2 to NOR2, which the checker names; the bad run of the RTL proof with 392 synthesized clock gates put on
  ``test_mode``, which is NOT-EQUIVALENT as it should be.

``make TOP=vetchling_lanes12 power-report`` gave 136.12 mW at the typical corner (sign-off: 135.88 mW), and
``power-corners`` 112.81 mW at the slow and 167.56 mW at the fast corner.

Size report
-----------

``make TOP=vetchling_lanes12 size-report`` still fails its cross-check by one register:
``u_stage_scheduler.finger_on[0]`` is kept by the flow's synthesis and removed by the synthesis that keeps module
borders. By reading of ``rtl/stage_scheduler.sv``: ``finger_on`` is indexed by ``finger``, which is
``word_index[2:1]``, and it is read only at an odd word index other than 1, where ``finger`` is 1 to 3, so
``finger_on[0]`` is written and never read. The flow's netlist carries this one dead flip-flop at both lane counts,
and at 8 lanes the border-keeping synthesis keeps it too. Removing it from the RTL would change the released 8-lane
netlist, so the RTL stays, the cross-check stays failing on the derivative, and the miss stays listed here and in
the README.
