Spare cells and the dead scheduler register (runs 52 and 53)
============================================================

What changed
------------

- Commit c4b5f8b removes ``finger_on[0]`` and ``finger_lane[0]`` from the stage scheduler. Both were written and never
  read: finger 0's weights come in word 1 and are steered as word 0 is read, and the enables and lanes are read only
  at words 3, 5 and 7 (fingers 1 to 3). Synthesis kept them, since its mux over the four fingers did not see that
  finger 0 is never selected there. Both netlists lose five registers (base 14,798 to 14,793, derivative 18,151 to
  18,146), and the flat mapping of the whole netlist moved with them (base 80,170 cells, derivative 98,443).
- Commit 9c7d202 adds the spare islands (specification, section Spare cells), the spare report and its bad run, the
  marked pictures, and the ECO caps recounted without spares.

Size report
-----------

``make size-report`` and ``make TOP=vetchling_lanes12 size-report`` on the netlists of commit c4b5f8b both end with
``size_report: PASS`` (80,170 and 98,443 cells in 12 units). The derivative's stage scheduler has 722 registers in
both syntheses, so its cross-check of registers by unit, which missed by one register at release 1.5, passes.

Bench and mutants
-----------------

``make bench`` and ``make TOP=vetchling_lanes12 bench`` on commit c4b5f8b (``build/signoff/vetchling.bench`` and
``vetchling_lanes12.bench``): every bench and coverage item passed. Mutants: base 28 of 30 and 20 of 20 (survivors 22
and 26, the two argued in the verification document), derivative 26 of 30 and 15 of 20 with 3 set aside by rule
(survivors 1, 2, 8, 21 in the whole draw, 91, 97, 98, 102, 106 in control). The scores equal release 1.5's; whether
every derivative survivor is the same mutant as in the verification document's table was not compared line by line.

Islands placed against the plan
-------------------------------

==================================== ================= =================
Figure                               ``vetchling``     ``vetchling_lanes12``
==================================== ================= =================
islands in the plan, placed          64, 64            80, 80
  set for control registers          47                55
  set for the other registers        16                23
  set where control lay furthest     1                 2
spare cells, flip-flops              1,024, 128        1,280, 160
control registers                    2,715             2,751
largest distance, control (routed)   116.9 um          110.9 um
largest distance, other (routed)     263.7 um          265.8 um
==================================== ================= =================

Figures from ``build/TOP/spares.log`` and ``make spare-report`` on the routed layouts of commit 9c7d202; both print
``spare_report: PASS``, and ``make spare-report-bad`` fails as it should with a reach of 20 um. The first attempt
left islands out of the channels between macros and stopped, since global placement had left a scheduler register
inside a halo; the stage now legalizes before it queries.

ECO cap recount and rounds
--------------------------

``scripts/eco_changes`` now counts the base without fill and without spares. Base: 98,064 instances, cap 2,941.
Derivative: 120,078, cap 3,602. Round 1 on the new bases (the same round script as release 1.5):

========================== ================ ================ ==================
Layout                     setup WNS, slow  hold, fast       changed instances
========================== ================ ================ ==================
``vetchling`` at 7.233     +0.19 ns         0.12 ns          base
``vetchling_eco`` round 1  +0.54 ns, TNS 0  0.12 ns          44 resized, 15 moved (59)
``vetchling_lanes12``      -0.15 ns (flow)  0.08 ns          base
``vetchling_lanes12_eco``  +0.38 ns, TNS 0  0.08 ns          51 resized, 20 moved (71)
========================== ================ ================ ==================

The flow's reports (``eco_report:`` lines), on the flow's extraction.

Sign-off without the DRC (runs 52 and 53)
-----------------------------------------

Run 52: ``signoff run signoff/vetchling.toml -j 6 --only`` every group but bench, coverage, mutants, drc and record,
then the same for ``vetchling_eco``. 25 and 26 groups passed; ``goals`` ended in an error in both, only because
``bench_block_cycles`` comes from the bench, which these runs left out (the bench runs above measured 7,752 and 6,572
cycles). Structure, equivalence with the synthesized netlist and with the RTL, gate-level simulation, crossings,
constrained timing, electrical checks, LVS and IR all passed with the spares in place. Figures: base setup +0.573 ns
at 7.548, hold +0.108, 897.52 pJ a core cycle; second revision +0.602 ns at 7.233, 894.85 pJ, 59 ECO changes. Run 53
did the same for the derivative and was still running when this record was written.

Routed DEFs of this build (MD5): ``vetchling`` 6df8c26b..., ``vetchling_eco`` 36bb431e..., ``vetchling_lanes12``
1669856b..., ``vetchling_lanes12_eco`` 7830588e....

What was not run
----------------

- No release run: release 1.5 (commit 49f71a0) stays the released state. Release 1.6 was not made.
- The kit's extra DRC rules and the main DRC were not run on any of the four new layouts.
- The project's own checks of ``make signoff`` (scan shift and reset checks over the new chains, clock reports, the
  equivalence chain on the routed netlists, integration checks) were not run on these layouts; only the spare report
  was.
- The spares' clock power was not read from the power report; the SRAM clock lead on the new trees was not read.
