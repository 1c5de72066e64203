Release 1.7: the mended RTL's four layouts (runs 74 and 75)
============================================================

Run 74 ran ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone of commit b32e368, made in an empty folder
beside the project's locked limits, with ``build/`` a link to an empty cache folder. Make built the base and the
derivative side by side, each with its second revision, ran the project's checks on the four routed netlists and
signed off all four configurations with the release bars, in 14,869 s without a stop. ``make signoff`` ended
with exit 0.

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

The four record checks passed against ``runs/signoff.csv`` as renewed on the same layouts (runs 70 to 73). The four
routed DEFs of the release have the MD5 of the working build that those runs read: ``vetchling`` 85799468...,
``vetchling_eco`` b41f68b6..., ``vetchling_lanes12`` 678c41c4..., ``vetchling_lanes12_eco`` c50c7a11....
``runs/excerpts/run74-signoff.txt`` and ``run74-project-checks.txt`` hold the run's lines, and
``runs/excerpts/run75-extra-rules.txt`` those of the run with the extra rules.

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
``vetchling``             +0.542 ns    +0.079 ns    911.4 pJ     0.115%     28 of 30, 20 of 20
``vetchling_eco``         +0.705 ns    +0.079 ns    908.6 pJ     0.120%     28 of 30, 20 of 20
``vetchling_lanes12``     +0.128 ns    +0.041 ns    1,033.4 pJ   0.117%     26 of 30, 15 of 20
``vetchling_lanes12_eco`` +0.202 ns    +0.041 ns    1,030.1 pJ   0.122%     26 of 30, 15 of 20
========================= ============ ============ ============ ========== ============================

Mutants: the base's survivors are 22 and 26, argued in the verification document. The derivative's nine survivors
(1, 2, 7, 21, 91, 98, 99, 104 and 108, with 3 set aside by rule) are the nine that the verification document's table
lists at 12 lanes, under the numbers of the new draw.

Extra rules (run 75)
--------------------

The release leaves the kit's extra DRC rules out, as sign-off does for a release of over 10,000 cells. ``signoff run
signoff/vetchling.toml --only drc`` without ``--release``, beside the release run with three jobs, ran the main and
extra rules on the base's layout (same DEF MD5) in 9,516 s: 862 rules, no marker in any of the nine decks. The other
three layouts were not run with the extra rules before this record; release 1.6's four layouts had none (runs 58 to
61). The pending row keeps its 'tool:' reason.

The release took 14,869 s against release 1.6's 7,479 s. It shared the machine with run 75's three KLayout decks for
its first three hours, and each top's checks now include the timed reset sweep.
