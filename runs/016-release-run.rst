Release 1.3: both revisions and the derivative at 12 lanes from a clean clone
=============================================================================

Run 41 ran ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone of commit dccfdd2, made in an empty folder
beside the project's locked limits, with its build folder on a local disk (``build/`` a link to an empty cache
folder). Make built the base, its second revision and the derivative ``vetchling_lanes12`` from the committed files,
signed off all three configurations with the release bars and ran the project's checks on the three routed
netlists, in 7,239 s on 8 threads, without a stop. ``make signoff`` ended with exit 0. The commits after dccfdd2
change documents, pictures and records only.

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``

The three record checks passed against ``runs/signoff.csv`` (runs 35, 36 and 39). The base's synthesized netlist and
both revisions' routed DEFs are byte for byte those of release 1.2 (same MD5 as run 37's), and the derivative's routed
DEF is that of the working build of runs 39 and 40, so the figures that the documents take from those builds hold
for the release. The base's lock check now has two items where release 1.2's had three, since the bench is no longer
locked. The three SRAM-lead rows of ``signoff/pending`` are the project's own targets, which the release bars let
stand.

``runs/excerpts/run41-signoff.txt`` and ``run41-project-checks.txt`` hold the run's lines, and
``tools/excerpts/run41-equivalence.txt`` the proofs' verdicts.

The derivative beside the base
------------------------------

Sign-off's figures of run 41 unless the row names the project's clock report, which ``make signoff`` runs on each
routed netlist. Cells at synthesis are counted as sign-off counts them, without the 16 SRAMs (the flow's synthesis
log counts them in: 80,337 and 98,607).

=============================================== ============================ ============================
Figure                                          ``vetchling`` (8 lanes)      ``vetchling_lanes12``
=============================================== ============================ ============================
voice users at the full load                    18                           20
block cycles of the full load (at most 8,192)   7,752 (3 + 18 users)         6,572 (3 + 20 users)
cells at synthesis, registers                   80,321, 14,798               98,591, 18,151
planned cells                                   81,000                       99,000
die                                             2979.84 x 1871.10 um         3144.96 x 1973.16 um
                                                (5.576 mm2)                  (6.206 mm2)
utilization at the floorplan                    51.4%                        52.0%
``clk`` insertion, project's clock report       2.305 ns                     2.543 ns
``clk`` skew over every sink, project's report  0.428 ns                     0.534 ns
clock latency and skew, sign-off                2.010 ns, 0.306 ns           2.114 ns, 0.401 ns
SRAM clock lead (target 0.20 to 0.25 ns)        0.194 to 0.260 ns, 4 of 20   0.197 to 0.243 ns, 2 of 20
                                                pins outside                 pins outside
static IR drop, worst rail                      0.107%                       0.140%
setup slack at 7.548 ns                         +0.640 ns                    +0.455 ns
hold slack, worst                               +0.079 ns                    +0.101 ns
clock gate enables at 7.233 ns, flow's report   +0.94 ns over 1,555 gates    +0.65 ns over 2,056 gates
power on the workload, typical                  117.51 mW                    135.88 mW
energy per core cycle                           887.0 pJ (goal 920)          1,025.6 pJ (recorded, no
                                                                             bound)
scan                                            16 chains, 993 shift cycles  16 chains, 1,216 shift cycles
mutants, whole draw and control logic           28 of 30, 20 of 20           26 of 30, 15 of 20
=============================================== ============================ ============================

The second revision signed off at 7.233 ns with +0.730 ns of setup and +0.079 ns of hold, 35 instances changed of
the cap of 2,937, and 884.3 pJ per core cycle, as in release 1.2.

Project checks
--------------

These passed, or failed on their bad input as they should, on all three routed netlists: the gate-enable check and
its bad run (base's and derivative's stitched netlists), the scan shift of all 16 chains, the four-state reset check
and both checks' four bad inputs cut from each routed netlist, the clock report and its bad run, the frozen-grid check
and its bad run (second revision), the integration check of each configuration (12 figures equal to the flow's
report to 0.1 ps, the same reference pins) and its three bad inputs, and the equivalence chain of each (RTL to
stitched netlist, stitched to routed netlist, with ``test_mode`` free) with its one-gate bad run. The proof of a
netlist whose synthesized gates take ``test_mode`` ended NOT-EQUIVALENT, as it should, at ``clockgate$_365`` on the
base and ``clockgate$_392`` on the derivative.

Open and not checked
--------------------

- The SRAM clock lead stays outside its design target at 4 of 20 pins of the base (0.194 to 0.260 ns) and 2 of 20
  of the derivative (0.197 ns), listed in ``signoff/pending``.
- The derivative's size report, which ``make signoff`` does not run, misses its cross-check by one dead register of
  the stage scheduler (record Derivative at 12 lanes: first synthesis, floorplan, trial tree and closure, section Size
  report).
- The derivative meets its mutant bars at exactly 26 of 30 and 15 of 20; its nine survivors are argued in the
  verification document (section Survivors at 12 lanes), and the base's two in section Known mutation survivors.
- The derivative's outline goal is not yet in the locked limits; its die and utilization are the project's own
  report's.
- The kit's extra DRC rules and metal density were not run (sign-off's configuration leaves them out above 10,000
  cells). Glitch power is not counted. Sign-off's rtl check rested 836 of 48,276 compare points of each revision and
  1,039 of 58,311 of the derivative on random cycles, with ``test_mode`` at 0; the equivalence chain proves them.
