Reset bypass, stale parasitics in route repair, and the four layouts of release 1.6 (runs 56 and 57)
====================================================================================================

What changed
------------

- Commit 83c895b makes each reset synchronizer's test bypass a multiplexer cell (``sg13g2_mux2_1``, ``u_bypass``)
  that ``reset_sync`` instantiates, and commit 494651f keeps the four of them as placed in synthesis, with a count
  check. Synthesis builds a multiplexer written as logic in front of asynchronous clears as hazard-free gates, and
  warns of it; the consensus term of that form holds the reset pin beside ``second_stage``, so case analysis on
  ``test_mode`` no longer cuts ``rst_n`` from the core reset tree. At release 1.5 the base happened to keep a
  multiplexer and the derivative did not (run 53's 1,472 unlisted crossings); with ``set_dont_touch`` on the
  synchronizer instances alone the derivative kept the multiplexer and the base lost it (``nor2b`` and two ``a21o``),
  so the cell went into the RTL. Both netlists now hold the four multiplexers, and synthesis gives that warning no more. Synthesis:
  base 79,731 cells, derivative 98,557, registers unchanged (14,793 and 18,146).
- Commit de1d015: route repair timed the nets whose pins it had changed on the extraction of their old pins. At 12
  lanes the slew repair split ``u_residual_a1_pic1.address_q[7]``'s output off a 205 fF net; the hold repair then read
  the stale 205 fF and saw the scan link to ``address_q[5]/SCD`` at +0.278 ns, while the routed link was 9 fF and
  missed hold by 6 ps (run 55). A probe that timed the same path on the routed databases before and after route repair
  found identical clock arrivals and only the data arrival changed (1.3105 to 1.1042 ns at the fast corner). For the
  hold and setup repairs, each read of the extraction now estimates every net from the placement and then reads the
  extraction without the changed nets (``flow/spef_without_nets.py``). The derivative's worst fast-corner hold in the
  flow's report went from -0.01 to +0.13 ns.
- Commit fc69dda runs the routed SRAM feed trials on the base too (8 rounds, the derivative's setting made the
  default). On the base's new netlist one regeneration SRAM pin led the registers' mean by 0.323 ns after the repair's
  feeds, and the clock report failed its skew limit (0.629 ns over every sink against 0.6 ns). After the trials the
  base's 20 SRAM clock pins lie at 0.204 to 0.247 ns, and the skew is 0.553 ns.
- Commit d414703 sets the base's spare plan to 66 islands. Its netlist needed 66 islands to bring every register
  within reach less the 30 um allowance, so the stage placed 66 against a plan of 64, and the spare report failed on
  the count. With the plan at 66 the layout is byte for byte the same (routed DEF MD5 a863109d...).
- Commit 8dfdb1b: the integration check read the spares' open outputs as drivers without parasitics and passed a
  null net to the timer (726 warnings, which fail the check); it now skips a driver that has no net. The power report
  groups ``spare_`` instances as a unit of their own instead of stopping on them.

Layouts
-------

Figures from the flow's reports and ``scripts/eco_changes`` on the builds of commit d414703 (the derivative's four
files are byte for byte those of commit de1d015's build):

========================== ============= ============= ============== ===========================
Layout                     DEF MD5       setup, slow   hold, fast     changed instances
========================== ============= ============= ============== ===========================
``vetchling``              a863109d...   +0.45 ns      +0.07 ns       base
``vetchling_eco`` round 1  73ae1791...   +0.58 ns      +0.07 ns       43 resized, 22 moved (65)
``vetchling_lanes12``      6139f1bd...   +0.36 ns      +0.13 ns       base
``vetchling_lanes12_eco``  690d3c78...   +0.46 ns      +0.13 ns       62 resized, 26 moved (88)
========================== ============= ============= ============== ===========================

ECO caps, recounted without filler and spares: base 97,623 instances, cap 2,928; derivative 119,709, cap 3,591.
Spares: base 66 islands, 1,056 cells (132 flip-flops), control registers at most 120.3 um from an island, others
265.7 um; derivative 80 islands, 1,280 cells (160), 108.8 and 264.7 um. The spare reports pass on all four layouts
and fail with a reach of 20 um. Scan: base 16 chains, 14,925 flip-flops traced (14,053 on ``clk``, 936 to 937 a
chain), derivative 1,162 to 1,163 on ``clk``; both shift on the routed netlists (``scan_shift: PASS``, 1,001 and 1,227
shift cycles). Clock report: base skew 0.553 ns, SRAM lead 0.204 to 0.247 ns; derivative skew 0.434 ns, lead 0.183 to
0.248 ns (one pin, ``u_regeneration_a0_p0``, under the target). The project's checks of ``make signoff`` (spare,
gate-enable, scan, reset, clock, frozen-grid and integration checks with their bad runs, and the equivalence chain of
both revisions) ended with exit 0 on the derivative. On the base the first pass failed the integration check on the
spares' open outputs, as described above, and the second revision's mode report, whose folder a second make started
beside it for the integration checks had emptied; that second make, with the fixed check, passed the integration
checks of both revisions and their bad runs.

Power: ``make power-report`` on the base (typical corner, workload activity) gives 120.2 mW, 907.5 pJ a core cycle;
the 1,056 spare cells draw 0.762 mW of it, almost all at the clock pins of the 132 flip-flops, about 5.8 uW each.

Sign-off without the bench and the DRC (runs 56 and 57)
--------------------------------------------------------

Run 56: ``signoff run`` with ``--only`` every group but bench, coverage, mutants, drc and record, ``-j 3``, on the
derivative and its second revision of commit de1d015. ``crossings`` and ``slack`` failed only because the pending rows
for run 55's crossing and hold misses had nothing under them any more (``remove the row``); they were removed in
commit cdd36e4. ``goals`` ended in an error for the bench figure, which such a run does not measure. Every other group
passed, electrical, LVS, IR, equivalence and gate-level simulation among them. Derivative: setup +0.376 ns, hold
+0.115 ns, 1,039.7 pJ a core cycle; second revision: setup +0.497 ns at 7.233 ns, hold +0.115 ns, 1,036.4 pJ, 88 ECO
changes.

Run 57: the same on the base of commit d414703: 25 groups passed, ``goals`` as above. Setup +0.550 ns, hold
+0.069 ns, 905.9 pJ a core cycle (goal at most 920). The base's second revision was not run on its own before the
release.

Not run here
------------

The mutant draw on the new ``reset_sync`` and the second revision of the base ran only in the release run. The
derivative's power report was not run.
