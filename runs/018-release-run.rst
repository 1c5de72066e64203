Release 1.4: four configurations from a clean clone
===================================================

Run 44 ran ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone of commit b8c9e3e, made in an empty folder
beside the project's locked limits, with ``build/`` a link to an empty cache folder. Make built the base, its second
revision, the derivative ``vetchling_lanes12`` and the derivative's second revision ``vetchling_lanes12_eco`` from the
committed files, signed off all four configurations with the release bars and ran the project's checks on the four
routed netlists, in 11,292 s on 8 threads, without a stop. ``make signoff`` ended with exit 0.

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

The four record checks passed against ``runs/signoff.csv`` (runs 35, 36, 39 and 42). The synthesized netlists of the
base and the derivative and the routed DEFs of the base, its second revision and the derivative are byte for byte
release 1.3's (same MD5 as run 41's), and the derivative's second revision's routed DEF is that of the working build
of run 42. The four SRAM-lead rows of ``signoff/pending`` are the project's own design targets, which the release bars
let stand. ``runs/excerpts/run44-signoff.txt`` and ``run44-project-checks.txt`` hold the run's lines, and
``tools/excerpts/run44-equivalence.txt`` the proofs' verdicts.

Every project check passed, or failed on its bad input as it should, on all four routed netlists: scan shift of the
16 chains and the four-state reset check with their self-tests, the clock report and its bad run, the gate-enable
check and its bad run, the frozen-grid check and its bad run (both second revisions), the integration check of each
configuration (12 figures equal to the flow's report, the same reference pins) and its three bad inputs, the chain of
proofs from the RTL through the stitched netlist to each routed netlist with ``test_mode`` free, the proof of each
second revision's routed netlist against its first's, each with its one-gate bad run, and the proof of a netlist
whose synthesized gates take ``test_mode``, NOT-EQUIVALENT as it should be.

The two revisions of each block
-------------------------------

Sign-off's figures of run 44 unless the row names the project's clock report; they equal those of runs 41 and 42.

=============================== ============== ============== =============== =================
Figure                          ``vetchling``  ``vetchling``  ``vetchling_``  ``vetchling_``
                                               ``_eco``       ``lanes12``     ``lanes12_eco``
=============================== ============== ============== =============== =================
``clk`` period                  7.548 ns       7.233 ns       7.548 ns        7.233 ns
setup, worst                    +0.640 ns      +0.730 ns      +0.455 ns       +0.525 ns
hold, worst                     +0.079 ns      +0.079 ns      +0.101 ns       +0.099 ns
insertion, project's report     2.305 ns       2.305 ns       2.543 ns        2.529 ns
skew, sign-off                  0.306 ns       0.306 ns       0.401 ns        0.389 ns
SRAM lead, pins outside target  4 of 20        4 of 20        2 of 20         2 of 20
static IR drop, worst rail      0.107%         0.112%         0.140%          0.145%
power, typical                  117.51 mW      122.26 mW      135.88 mW       141.35 mW
energy per core cycle           887.0 pJ       884.3 pJ       1,025.6 pJ      1,022.4 pJ
ECO changes against the cap     none           35 of 2,937    none            50 of 3,582
=============================== ============== ============== =============== =================

Before this run
---------------

Run 43, the first ``make signoff SIGNOFF_FLAGS=--release`` of this release in a clean clone of commit 0c1a3a4, was
stopped after 2 h 28 min. It had signed off the base, its second revision and the derivative, but signed off the
derivative's second revision before building it (``SIGNOFF FAIL vetchling_lanes12_eco: 6 passed; failed: gatesim,
equiv, rtl, structure, crossings, frozen``). The derivative's sign-off target read the variable that names a second
revision's configuration in its prerequisites before the file that set it was included, so the revision's stages
were left out. Commit b8c9e3e sets it in the Makefile ahead of the rules, and run 44 was made from a new clean clone.

Open and not checked
--------------------

- The SRAM clock lead stays outside its design target at 4 of 20 pins of the base and its second revision and 2 of
  20 of the derivative and its second revision, listed in ``signoff/pending``.
- The derivative's size report, which ``make signoff`` does not run, misses its cross-check by one dead register of
  the stage scheduler (record Derivative at 12 lanes, section Size report).
- The kit's extra DRC rules and metal density are not run, and glitch power is not counted.
