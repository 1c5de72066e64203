Release 1.8: the short core reset mend's four layouts (runs 88 to 94)
=====================================================================

Run 88 ran ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone of commit 09361ac, made in an empty folder
beside the project's locked limits, with ``build/`` a link to an empty cache folder. Make built the base and the
derivative side by side, each with its second revision, ran the project's checks on the four routed netlists and
signed off all four configurations with the release bars, in 11,489 s without a stop. ``make signoff`` ended with
exit 0.

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

The four record checks passed against ``runs/signoff.csv`` as renewed on the same layouts (runs 83 to 86). The four
routed DEFs of the release have the MD5 of the working build that those runs read: ``vetchling`` 0819e5fa...,
``vetchling_eco`` 72520974..., ``vetchling_lanes12`` 6f73dfc0..., ``vetchling_lanes12_eco`` f6cdb883..., and
synthesis wrote the same netlist as the working build (MD5 3fe8cbf5... for the base). ``runs/excerpts/run88-
signoff.txt`` and ``run88-project-checks.txt`` hold the run's lines.

Every project check passed, or failed on its bad input as it should, on all four routed netlists: the spare report
(69 and 81 islands) and its bad run, scan shift of the 16 chains and the four-state reset check with their
self-tests, the clock report and its bad run, the gate-enable check and its bad run, the frozen-grid check and its bad
run (both second revisions), the integration check of each configuration and its bad inputs, the timed reset sweep
of both first revisions (no split) and its bad input (splits in both scenes), the proofs from the RTL through the
stitched netlist to each routed netlist, the proof of each second revision against its first, each with its one-gate
bad run, and the proof of a netlist whose synthesized gates take ``test_mode``, NOT-EQUIVALENT as it should be.

========================= ============ ============ ============ ========== ============================
Configuration             setup        hold         energy       IR drop    mutants, all and control
========================= ============ ============ ============ ========== ============================
``vetchling``             +0.562 ns    +0.097 ns    899.8 pJ     0.151%     28 of 30, 20 of 20
``vetchling_eco``         +0.531 ns    +0.097 ns    897.2 pJ     0.157%     28 of 30, 20 of 20
``vetchling_lanes12``     +0.428 ns    +0.099 ns    1,034.8 pJ   0.135%     26 of 30, 15 of 20
``vetchling_lanes12_eco`` +0.441 ns    +0.099 ns    1,031.5 pJ   0.140%     26 of 30, 15 of 20
========================= ============ ============ ============ ========== ============================

Bench lines 98.4% and branches 97.3% in each configuration. Mutants: the base's survivors are 22 and 26, argued in
the verification document. The derivative's nine survivors (1, 2, 7, 21, 91, 98, 99, 104 and 108, with 10, 12 and 31
set aside by rule) are the nine that the verification document's table lists at 12 lanes.

Extra rules (runs 89, 90, 92 and 93)
------------------------------------

The release leaves the kit's extra DRC rules out, as sign-off does for a release of over 10,000 cells. ``signoff run
signoff/vetchling.toml --only drc`` without ``--release``, niced beside the release run with three jobs, ran the main
and extra rules on the base's layout (same DEF MD5) in 6,633 s: 862 rules, no marker in any of the nine decks
(run 89, ``runs/excerpts/run89-extra-rules.txt``). Run 90 ran the same on the base's second revision (DEF MD5 72520974...) in 6,230 s: 862 rules, no marker
(``runs/excerpts/run90-extra-rules.txt``). Run 92 ran the same on the derivative's layout (DEF MD5 6f73dfc0...) in 7,291 s: 862 rules,
no marker (``runs/excerpts/run92-extra-rules.txt``), and run 93 on the derivative's second revision (DEF MD5
f6cdb883...) in 7,308 s: 862 rules, no marker (``runs/excerpts/run93-extra-rules.txt``). All four layouts of release
1.8 are clean in the kit's main and extra rules.

The short core reset at the second revision's clock (run 91)
------------------------------------------------------------

The bench list runs ``short_core_reset`` with ``clk`` at the first revision's period of 7.548 ns and seed 1 in every
configuration. Run 91 ran the scene on the main bench by hand at both periods, 7.548 and 7.233 ns, with seeds 1 to 3,
at 8 lanes and at 12 (7.233 ns, seed 2), on the RTL of commit 09361ac and on release 1.7's RTL (commit b32e368),
``ing_clk`` at 16.276 ns in all (``runs/excerpts/run91-short-core-reset.txt``). On the present RTL every block of the
30 steps ran with mask 0 in all five runs. On release 1.7's RTL, 14 of the 30 blocks ran with the user enabled at
7.548 ns and 15 at 7.233 ns, at 8 lanes and at 12, and the run failed each time. The seed changes the samples but not
the pulse times, so the outcome of each step was the same for every seed at one period: the scene tests the phases
that its 30 steps give at each period, not a random spread of them.

The second revisions' timed reset sweep (run 94)
------------------------------------------------

The release run swept the first revisions alone. ``make reset-split-eco`` and ``make reset-split-eco-bad``, new after
the release, run the timed sweep and its bad input on each second revision's routed database with ``clk`` at
7.233 ns (``scripts/reset_split --core-ps``). Run 94 ran them from the working checkout on release 1.8's second
revisions (``runs/excerpts/run94-reset-split-eco.txt``): no step of either scene split a capture at 8 or 12 lanes,
and the bypassed copies split 56 and 23 steps on the base and 64 and 18 on the derivative, the first revisions'
counts in run 88. The discard scene counted 11,271 and 8,287 timing-check violations, against 3,585 and 4,558 on the
first revisions, almost all on the egress packer's registers under the core reset's clear; they are counted and not
judged (verification document, section Reset capture with cell and wire delays). Given a ``clk`` period of 0 ps the script fails. ``make
signoff`` runs both targets from the next release on.
