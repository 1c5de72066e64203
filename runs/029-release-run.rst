Release 1.9: the buffer order scene (run 96)
============================================

Run 96 ran ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone of commit f6968bb, made in an empty folder
beside the project's locked limits, with ``build/`` a link to an empty cache folder. Make built the base and the
derivative side by side, each with its second revision, ran the project's checks on the four routed netlists and
signed off all four configurations with the release bars, in 10,422 s without a stop. ``make signoff`` ended with
exit 0.

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

Release 1.9 changes the bench, its self-test and the documents, and no file that the layouts are built from. The
four routed DEFs of the run have the MD5 of release 1.8's (run 88): ``vetchling`` 0819e5fa..., ``vetchling_eco``
72520974..., ``vetchling_lanes12`` 6f73dfc0..., ``vetchling_lanes12_eco`` f6cdb883..., and synthesis wrote the same
netlist (MD5 3fe8cbf5... for the base). The four record checks passed against ``runs/signoff.csv``.
``runs/excerpts/run96-signoff.txt`` and ``run96-project-checks.txt`` hold the run's lines.

Every project check passed, or failed on its bad input as it should, on all four routed netlists, with the same
result lines as in run 88 apart from run times: the spare report (69 and 81 islands) and its bad run, scan shift of
the 16 chains and the four-state reset check with their self-tests, the clock report and its bad run, the
gate-enable check and its bad run, the frozen-grid check and its bad run (both second revisions), the integration
check of each configuration and its bad inputs, the proofs from the RTL through the stitched netlist to each routed
netlist, the proof of each second revision against its first, each with its one-gate bad run, and the proof of a
netlist whose synthesized gates take ``test_mode``, NOT-EQUIVALENT as it should be. The timed reset sweep and its
bad input now ran on all four routed databases, each second revision with ``clk`` at 7.233 ns: no step of either
scene split a capture, and the bypassed copies split 56 and 23 steps on both revisions of the base and 64 and 18 on
both revisions of the derivative. The discard scene's timing-check counts, which are counted and not judged, were
those of run 94 on the second revisions (11,271 and 8,287) and of run 88 on the first (3,585 and 4,558).

========================= ============ ============ ============ ========== ============================
Configuration             setup        hold         energy       IR drop    mutants, all and control
========================= ============ ============ ============ ========== ============================
``vetchling``             +0.562 ns    +0.097 ns    899.8 pJ     0.151%     28 of 30, 20 of 20
``vetchling_eco``         +0.531 ns    +0.097 ns    897.2 pJ     0.157%     28 of 30, 20 of 20
``vetchling_lanes12``     +0.428 ns    +0.099 ns    1,034.8 pJ   0.135%     26 of 30, 15 of 20
``vetchling_lanes12_eco`` +0.441 ns    +0.099 ns    1,031.5 pJ   0.140%     26 of 30, 15 of 20
========================= ============ ============ ============ ========== ============================

Bench lines 98.481% and branches 97.549% in both configurations of the base, 98.482% and 97.552% in both of the
derivative, against 98.4% and 97.3% in run 88; the buffer order scene of commit 4b9ab81 adds the lines and branches
(run 95, `The buffer order scene <028-buffer-order.rst>`__). Mutants: the base's survivors are 22 and 26, argued in
the verification document. The derivative's nine survivors (1, 2, 7, 21, 91, 98, 99, 104 and 108, with 10, 12 and
31 set aside by rule) are the nine that the verification document's table lists at 12 lanes.

The release leaves the kit's extra DRC rules out, as sign-off does for a release of over 10,000 cells (``note: the
kit's extra rules were not run: this is a release of over 10,000 cells`` in each configuration). The four layouts are
those that runs 89, 90, 92 and 93 found clean in 862 rules (same DEF MD5); no extra-rules run was made on run 96's
own files.

The same commit's ``.ci/run``, in a fresh clone with ``env -i`` and an empty ``HOME``, ended with exit 0 in 592 s on
the machine of run 96.
