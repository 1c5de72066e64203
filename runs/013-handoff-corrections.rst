Release 1.2: hand-off corrections
=================================

Release 1.1 (commit c247010) met the energy goal, but its records held three faults that a hand-off cannot carry:
its own release run ended with exit 2 on the integration check, its netlist captured differently from its RTL under
``test_mode``, and the SRAM clock lead had left its design target. Release 1.2 corrects them with the same function,
outline, pins, SRAM places, supply grid, limits and energy goal. The runs below were made on this machine with
``THREADS=8``. Runs 33 to 36 are in the index; the trial builds named by letter were made from the working tree at
the commit given and are not kept.

Integration check
-----------------

Two causes stood behind release 1.1's failure at the typical and fast corners (8 to 54 ps over the 5 ps bound).

1. The reference register of the port budgets. The handed SDC, written with the three corners loaded, named the
   register nearest the mean at all three; the flow's report and sign-off, one corner a session, each took the
   register nearest that corner's mean. Commit 11356e3 makes the choice once a revision on the routed database with
   the three corners loaded (``flow/reference_pins.tcl``, ``make reference-pins``), and the constraints, the flow's
   report, the handed SDC and both sign-off configurations read it from ``build/REV/final/reference_pins.tcl``. On
   release 1.1's routed base the rule picks the register that its handed SDC had named, and sign-off's timing group
   passed with the file read.
2. The timer. With the same register on both sides, trial build A (the first gated build of this release) still
   failed by +9.5 ps at the typical corner and +40.3 ps at the fast one. The worst path there is an egress output,
   and the layout tool, which made the flow's report, times its required time from the reference register's early
   clock arrival plus common-path credit (0.8292 + 0.0471 ns at the fast corner), where OpenSTA takes the register's
   late arrival without credit (0.9166 ns). Sign-off's setup report of release 1.1 shows the same late arrival.
   Commit f292f8a moves the flow's report to OpenSTA (``scripts/mode_report.tcl``).

On run 33's base and run 34's second revision all 12 figures of each agree to the 0.1 ps printed, both sides name the
same reference pins, and ``make integration-check-bad`` (``-eco``) fails on each of its three bad inputs: the
``clk`` setup uncertainty 10 ps larger (-10.0 ps at the slow corner), the project's own SDC (refused), and the
``clk`` budgets moved to another egress register (pins unequal).

Capture under ``test_mode``
---------------------------

``flow/scan_insert.tcl`` now puts the test enable of the 365 gates that synthesis adds on ``scan_en`` alone (commit
3aa62d6); the RTL's 74 gates keep ``scan_en`` OR ``test_mode``. Before the choice, ``make gate-enables`` walked back
from each synthesized gate's enable in the stitched netlist: 17,201 start points are scan flip-flop outputs and 25 are
ports (``egr_ready`` reaches 9 enables, ``test_mode`` 8 and ``rst_n`` 8, the last two through the resets' test
bypass), and no SRAM output, latch or register outside the chains reaches any. No enable is therefore unknown in
capture, and none needed handling. ``make gate-enables-bad`` moves one gate's enable onto an SRAM output and sees the
check fail at that gate.

Both proofs of the chain now leave ``test_mode`` free: the RTL proof of ``make equivalence`` (EQUIVALENT) and the
proof of each routed netlist against the stitched one (EQUIVALENT in 2 s for each revision). ``make
equivalence-test-mode-bad`` proves a copy of the stitched netlist whose synthesized gates take ``scan_en`` OR
``test_mode``, as release 1.1's did, and fails as it should: NOT-EQUIVALENT at ``clockgate$_365``.

SRAM clock lead
---------------

The 20 SRAM clock pins should lead the registers' mean by 0.20 to 0.25 ns (design target, slow corner). The figures
are the project's clock report on the routed database.

========================================================== ============== =============== ===========
Build                                                      Tree stage     Routed          Pins outside
========================================================== ============== =============== ===========
release 1.1 (run 32)                                       0.205 to 0.245 0.203 to 0.283  2
A: gated base with the new scan enables, each feed sized   0.180 to 0.234 0.186 to 0.283  6
after it was chosen, clock wires estimated on Metal4 and
Metal5, and a new feed after routing only from a tree
buffer within 100 um (none was found)
C: as A, with the feeds tried with every size at the tree  0.189 to 0.243 0.176 to 0.276  7
stage
C': as C, with the platform's estimate of clock wires      0.189 to 0.243 0.176 to 0.276  7
(every figure as in C: the Metal4 and Metal5 estimate
changed nothing, and was dropped)
D (run 33): as C', and fed again after global and          0.189 to 0.243 0.194 to 0.260  4
detailed route from any tree buffer with a spare load
within 700 um, each try timed as a difference on
placement estimates
E: as D, with 16 tries a feed in place of 8                0.188 to 0.242 0.197 to 0.279  2
========================================================== ============== =============== ===========

Leads inside the target at the tree stage moved by -0.033 to +0.064 ns to the routed design in build A, since the
long SRAM clock wires route differently from their estimate. In run 33, global route fed 5 pins again, each predicted inside the
target. After detailed route the trials found no feed that improved three leads (0.255, 0.198 and 0.198 ns), a fourth
(0.180 ns) was fed again and came inside, and one lead that was inside then ended at 0.194 ns once the stage's repairs
were routed. Build D (run 33) is released: its four
pins lie 2 to 10 ps outside the target (0.194, 0.198, 0.198 and 0.260 ns), where build E's worst lies 29 ps outside.
Hold into the SRAMs is met with 0.340 ns at the slow corner and 0.130 ns at the fast one (clock report). The target
stays open in ``signoff/pending`` and the README. The changes of builds C and D are commit e9ed615.

Both revisions
--------------

Run 33 built the base from commit e9ed615's flow on the same outline, pins, SRAM places and grid: synthesis gives
the same 80,321 cells, setup at 7.548 ns reads +0.57 ns and hold +0.34 / +0.13 ns in the flow's report, and
``make check-frozen-grid`` later found the second revision's 16 SRAMs and 96,650 lines of supply wiring as in the base.

Run 34 made the second revision by one ECO round on run 33's routed database. The cap is 3% of the base's 97,926
placed instances without filler, 2,937.

=========== ========================= ========= ========== =================================
Round       Setup at 7.233 ns, slow   TNS (ns)  Hold, fast Changed instances
=========== ========================= ========= ========== =================================
base        +0.27 ns                  0         +0.13 ns   none
round 1     +0.69 ns                  0         +0.13 ns   35: 29 resized, 6 moved, none added
=========== ========================= ========= ========== =================================

Project checks
--------------

On both routed netlists: scan shift of all 16 chains (993 cycles), the four-state reset check, both checks' four bad
inputs cut from the routed netlist (``make checks-selftest-final``, ``eco-checks-selftest``), the clock report and its
bad run, the frozen-grid check and its bad run, the integration check and its bad runs, the gate-enable check and its
bad run, and the equivalence chain with its one-gate bad run, all passed or failed as they should.

Power
-----

``make power-report`` (``-eco``) on runs 33 and 34, beside release 1.1's figures of run 32
(``runs/power/release-1.1-*.json``), at the typical corner on the workload:

========================= ============= ============ =============== ==============
Figure                    Base, 1.1     Base, 1.2    Second, 1.1     Second, 1.2
========================= ============= ============ =============== ==============
total (mW)                118.065       117.784      122.847         122.547
energy per core cycle     891.2 pJ      889.0 pJ     888.6 pJ        886.4 pJ
register clock pins (mW)  35.478        35.482       \-              36.905
clock buffers (mW)        23.628        23.438       \-              24.396
========================= ============= ============ =============== ==============

Sign-off's power check reads 117.51 mW and 886.99 pJ per cycle in the base, 122.26 mW and 884.28 pJ in the second
revision (runs 35 and 36), against the goal of 920 pJ.

Sign-off
--------

Runs 35 and 36 are the whole sign-off of each revision with ``--record`` at commit 84c1d0d's files: ``SIGNOFF PASS
vetchling: 30 passed; not applicable: frozen, levels, faults, record`` and ``SIGNOFF PASS vetchling_eco: 31 passed;
not applicable: levels, faults, record``. Setup +0.640 and +0.730 ns, hold +0.079 ns, clock skew 0.306 ns, static IR
drop 0.107% and 0.112%. Sign-off's rtl check rests 836 of 48,276 compare points on random cycles in each.
