Release 1.6: spare cells and the four layouts again (runs 58 to 62)
===================================================================

Run 62 ran ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone of commit 21fcd94, made in an empty folder
beside the project's locked limits, with ``build/`` a link to an empty cache folder. Make built the base and the
derivative side by side, each with its second revision, ran the project's checks on the four routed netlists and
signed off all four configurations with the release bars, in 7,479 s without a stop. ``make signoff`` ended with
exit 0.

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

The four record checks passed against ``runs/signoff.csv`` as renewed on the same layouts (commit 21fcd94). The four
routed DEFs of the release have the MD5 of the working build that runs 56 to 61 read: ``vetchling`` a863109d...,
``vetchling_eco`` 73ae1791..., ``vetchling_lanes12`` 6139f1bd..., ``vetchling_lanes12_eco`` 690d3c78....
``runs/excerpts/run62-signoff.txt`` and ``run62-project-checks.txt`` hold the run's lines, and
``runs/excerpts/run58-run61-extra-rules.txt`` those of the runs with the extra rules.

Every project check passed, or failed on its bad input as it should, on all four routed netlists: the spare report
(66 and 80 islands) and its bad run, scan shift of the 16 chains (1,001 and 1,227 shift cycles) and the four-state
reset check with their self-tests, the clock report and its bad run, the gate-enable check and its bad run, the
frozen-grid check and its bad run (both second revisions), the integration check of each configuration (12 figures
within 5 ps of the flow's report, the same reference pins) and its bad inputs, the proofs from the RTL through the
stitched netlist to each routed netlist, the proof of each second revision against its first, each with its one-gate
bad run, and the proof of a netlist whose synthesized gates take ``test_mode``, NOT-EQUIVALENT as it should be.

Mutants
-------

Base: 27 of 30 in the whole draw (90%, bar 85%) and 20 of 20 in control logic. The draw is new, since ``reset_sync``
changed, and survivor 18 is new: ``u_ingress_reset.reset_n`` inverted at pin A1 of ``u_ingress_reset.u_bypass``,
which acts only with ``test_mode`` at 1. The base's bench released the resets in test mode only from 12 lanes.
Commit 9fb8709, after the release, runs that scene at every lane count, and the same draw then caught 28 of 30 and
20 of 20 (``signoff run signoff/vetchling.toml --only bench,coverage,mutants``); release 1.6 itself holds the bench
without it. Survivors 22 and 26 are those argued in the verification document. Derivative: 26 of 30 and 15 of 20,
with 3 set aside by rule, survivors 1, 2, 7, 21, 91, 97, 98, 102 and 106, the nine mutants that the verification
document's table lists at 12 lanes.

Figures
-------

Sign-off's figures of run 62, and the project's clock report in the same run where the row says so.

=============================== ============== ============== =============== =================
Figure                          ``vetchling``  ``vetchling``  ``vetchling_``  ``vetchling_``
                                               ``_eco``       ``lanes12``     ``lanes12_eco``
=============================== ============== ============== =============== =================
``clk`` period                  7.548 ns       7.233 ns       7.548 ns        7.233 ns
setup, worst                    +0.550 ns      +0.580 ns      +0.376 ns       +0.497 ns
hold, worst                     +0.069 ns      +0.069 ns      +0.115 ns       +0.115 ns
power, typical                  120.02 mW      124.87 mW      137.75 mW       143.29 mW
energy per core cycle           905.9 pJ       903.2 pJ       1,039.7 pJ      1,036.4 pJ
static IR drop, worst rail      0.131%         0.136%         0.113%          0.117%
wire length                     7.264 m        7.256 m        8.662 m         8.653 m
ECO changes                     none           65             none            88
cells at synthesis (sign-off)   79,715         79,715         98,541          98,541
insertion, clock report         2.404 ns       2.404 ns       2.494 ns        2.513 ns
skew over every sink, report    0.553 ns       0.553 ns       0.434 ns        0.452 ns
SRAM lead outside 0.20 to 0.25  0 of 20 pins   0 of 20 pins   1 of 20 pins    1 of 20 pins
=============================== ============== ============== =============== =================

Against release 1.5 (run 49) the base's setup at 7.548 ns fell from +0.920 to +0.550 ns and its hold from +0.129 to
+0.069 ns, and its energy rose from 888.2 to 905.9 pJ a core cycle (goal at most 920), of which the spares' clock
pins draw about 5.75 pJ (``make power-report``, runs/022-reset-bypass-and-hold.rst). The derivative's setup fell
from +0.433 to +0.376 ns and its hold rose from +0.080 to +0.115 ns. The base's SRAM clock pins are all inside their
design target for the first time; one pin of the derivative stays at 0.183 ns.

The extra rules (runs 58 to 61)
-------------------------------

As at release 1.5, sign-off ran the main rules alone in all four DRC checks of the release, with the note ``the kit's
extra rules were not run: this is a release of over 10,000 cells``. The extra rules stand in as ``signoff run CONFIG
--only drc`` without ``--release``, on the same layouts (same DEF MD5):

============================= ===================== =======================================================
Configuration                 Run                   Extra rules
============================= ===================== =======================================================
``vetchling``                 58 (``-j 5``)         no marker in the six extra decks and the three main ones
                                                    (862 rules, 4,891 s)
``vetchling_lanes12``         59 (``-j 4``)         no marker in the nine decks (862 rules, 5,051 s)
``vetchling_eco``             60 (``-j 3``)         no marker in the nine decks (862 rules, 4,455 s)
``vetchling_lanes12_eco``     61 (``-j 3``)         no marker in the nine decks (862 rules, 5,373 s)
============================= ===================== =======================================================

Four earlier attempts (the base's and the derivative's beside the project checks and sign-off runs before the release,
and the derivative's and the base's second revision's beside the release) each lost one KLayout deck to the kernel's out-of-memory killer, which their raised
``oom_score_adj`` pointed at them rather than at the release, and ended in an error; they are not counted above and
were run again.

Time and memory
---------------

Two sign-offs of the release at six jobs each, with one extra-rule run at four or five jobs beside them, reached 43 of
the machine's 47 GB; two extra-rule runs beside the release did not fit. After the release, three extra-rule runs side
by side (one at four jobs, two at three) took 37 to 41 GB and ended in 5,051, 4,455 and 5,373 s.
