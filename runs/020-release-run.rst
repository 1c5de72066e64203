Release 1.5: four configurations on the new floorplan
=====================================================

Run 49 ran ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone of commit 49f71a0, made in an empty folder
beside the project's locked limits, with ``build/`` a link to an empty cache folder. Make built the base and the
derivative side by side, each with its second revision, ran the project's checks on the four routed netlists and
signed off all four configurations with the release bars, in 7,925 s without a stop. ``make signoff`` ended with
exit 0.

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

The four record checks passed against ``runs/signoff.csv`` (runs 46 and 48). The synthesized netlists of the base
and the derivative are byte for byte release 1.4's, and the four routed DEFs have the MD5 of the working build that
runs 46 and 48 signed off. ``runs/excerpts/run49-signoff.txt`` and ``run49-project-checks.txt`` hold the run's lines,
and ``tools/excerpts/run49-equivalence.txt`` the proofs' verdicts. ``runs/excerpts/run46-run50-extra-rules.txt``
holds the lines of the two runs with the extra rules.

Every project check passed, or failed on its bad input as it should, on all four routed netlists: scan shift of the
16 chains and the four-state reset check with their self-tests, the clock report and its bad run, the gate-enable
check and its bad run, the frozen-grid check and its bad run (both second revisions), the integration check of each
configuration (12 figures within 5 ps of the flow's report, the same reference pins) and its bad inputs, the proofs
from the RTL through the stitched netlist to each routed netlist with ``test_mode`` free, the proof of each second
revision's routed netlist against its first's, each with its one-gate bad run, and the proof of a netlist whose
synthesized gates take ``test_mode``, NOT-EQUIVALENT as it should be.

The extra rules at release
--------------------------

Every configuration sets ``extra_rules = true``, but sign-off ran the main rules alone in all four DRC checks, with
the note ``the kit's extra rules were not run: this is a release of over 10,000 cells``. Sign-off's help says so for
a release of over 10,000 cells, and the setting does not change it. The DRC checks took 1,184 to 1,678 s, against
4,727 s with the extra rules in run 46. The extra rules stand in as ``signoff run CONFIG --only drc`` without
``--release``, on the same layouts (same DEF MD5):

============================= ===================== =======================================================
Configuration                 Run                   Extra rules
============================= ===================== =======================================================
``vetchling``                 46 (whole sign-off)   no marker in the six extra decks and the three main ones
``vetchling_lanes12``         50 (``--only drc``)   no marker in the nine decks, 5,456 s at three jobs
``vetchling_eco``             51                    not run: stopped in its first decks to free memory
``vetchling_lanes12_eco``     51                    not run: stopped in its first decks to free memory
============================= ===================== =======================================================

Run 51 started the same for both second revisions after the release and was stopped after 10 minutes, when the
three runs together had taken 43 of the machine's 48 GB. The second revisions differ from their first revisions by
the ECO rounds alone (74 and 68 cells resized or moved, 157 and 205 nets routed again), and the extra rules were not
run on them. The row ``deck:extra_rules:vetchling*`` in ``signoff/pending`` keeps the item open, with a reason that
starts with 'tool:'.

Figures
-------

Sign-off's figures of run 49, and the project's clock report in the same run where the row says so.

=============================== ============== ============== =============== =================
Figure                          ``vetchling``  ``vetchling``  ``vetchling_``  ``vetchling_``
                                               ``_eco``       ``lanes12``     ``lanes12_eco``
=============================== ============== ============== =============== =================
``clk`` period                  7.548 ns       7.233 ns       7.548 ns        7.233 ns
setup, worst                    +0.920 ns      +0.702 ns      +0.433 ns       +0.429 ns
hold, worst                     +0.129 ns      +0.129 ns      +0.080 ns       +0.080 ns
power, typical                  117.68 mW      122.43 mW      135.80 mW       141.26 mW
energy per core cycle           888.2 pJ       885.6 pJ       1,025.0 pJ      1,021.8 pJ
static IR drop, worst rail      0.101%         0.106%         0.166%          0.173%
wire length                     6.619 m        6.615 m        8.499 m         8.498 m
ECO changes                     none           74             none            68
insertion, clock report         2.372 ns       2.372 ns       2.476 ns        2.476 ns
skew over every sink, report    0.417 ns       0.417 ns       0.421 ns        0.421 ns
SRAM lead outside 0.20 to 0.25  5 of 20 pins   5 of 20 pins   1 of 20 pins    1 of 20 pins
=============================== ============== ============== =============== =================

Against release 1.4 (run 44), the base's setup at 7.548 ns rose from +0.640 ns to +0.920 ns and its second
revision's fell from +0.730 ns to +0.702 ns, the derivative's fell from +0.455 ns to +0.433 ns and its second
revision's from +0.525 ns to +0.429 ns. The SRAM clock lead missed its design target at 5 pins of the base, against
4 before, and at 1 of the derivative, against 2.

Time and memory
---------------

The two tops were built side by side in 14 and 18 minutes. The base then signed off its first revision (28 minutes)
and its second (28 minutes) and ran its project checks (35 minutes), while the derivative ran its checks first and
then signed off its two revisions (34 and 35 minutes), ending at 7,925 s. The machine's memory peaked at 43.8 GB, when
the derivative's second revision was being signed off beside the extra-rule run 50, which had been started with a low
priority and first in line for the kernel's out-of-memory killer.
