Spare cells and the dead scheduler register (runs 52 to 55)
===========================================================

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

Routed DEFs of commit 9c7d202's build (MD5): ``vetchling`` 6df8c26b..., ``vetchling_eco`` 36bb431e...,
``vetchling_lanes12`` 1669856b..., ``vetchling_lanes12_eco`` 7830588e....

Run 53 (derivative, commit 9c7d202) ended ``SIGNOFF FAIL`` with 23 groups passed and three failed:

- ``electrical``: one clock leaf, ``clkbuf_leaf_30_clock_trunk_branch_3_out``, drove 9 pins against the fanout limit of
  8. The routed SRAM clock trials had fed both clock pins of ``u_regeneration_a0_p1`` from that leaf in the same round,
  each taking its one spare load. Fixed in commit a02dca4: a round's pins and the final choice share a driver's spare
  loads.
- ``crossings``: 1,472 unlisted crossings from ``rst_n`` to the registers on the core reset tree, the spares among
  them. In the derivative's new netlist synthesis mapped the test-mode reset multiplexer of ``u_core_reset`` as an
  ``sg13g2_a21oi_1`` with ``second_stage`` on A1 and ``rst_n`` itself on A2, followed by an inverter pair, so ``rst_n``
  reaches the whole tree combinationally in the functional mode (logically the same, since ``rst_n`` low also clears
  ``second_stage``, but no longer the synchronizer's structure). The base's netlist keeps a multiplexer there and passes.
  Not fixed: it needs a change in the reset synchronizer's RTL or the synthesis script, and a new build of both tops.
- ``goals``: the bench figure, as in run 52.

CI (``.ci/run`` in a clean clone, empty ``HOME``) failed on commit 6a6b4b6 in ``make check-floorplan``: the spare cells'
supply pins were not joined to VDD and VSS at the stitched stage, and the spare flip-flops' scan enables hung on the
``scan_en`` port's own net (129 loads), which repair leaves alone under case analysis. Commit ff46c39 joins the
supplies at the spare stage and takes each island's scan enable from the nearest register's buffered net; CI then
passed in 558 s.

Layouts of commit a02dca4 (runs 54 and 55)
------------------------------------------

Both tops were built again from commit a02dca4. Islands and distances as in the table above (base control registers
116.2 um at most); ``make spare-report`` and ``make eco-spare-report`` pass on all four layouts. Caps recounted:
base 98,677 instances without fill and spares, cap 2,960; derivative 119,987, cap 3,599.

========================== ================ ================ ==================
Layout (flow's reports)    setup WNS, slow  hold, fast       changed instances
========================== ================ ================ ==================
``vetchling`` at 7.548     +0.35 ns         +0.10 ns         base
``vetchling_eco`` round 1  +0.45 ns, TNS 0  +0.10 ns         52 resized, 16 moved (68)
``vetchling_lanes12``      +0.30 ns         -0.01 ns         base
``vetchling_lanes12_eco``  +0.50 ns, TNS 0  -0.01 ns         70 resized, 11 moved (81)
========================== ================ ================ ==================

The derivative and its second revision miss hold by about 10 ps at the fast corner in the flow's report. Routed DEFs (MD5): ``vetchling`` e37b5272..., ``vetchling_eco`` baca917d..., ``vetchling_lanes12`` 4de39405...,
``vetchling_lanes12_eco`` 01b6c185.... Run 54 (base and second revision) and run 55 (derivative and second
revision) ran sign-off without the bench and the DRC (``--only`` every other group, ``-j 6``) on these layouts:

- ``vetchling``: 25 groups passed; ``goals`` ended in an error only for the bench figure, which the run left out.
  Setup +0.445 ns at 7.548, hold +0.102 ns, 899.57 pJ a core cycle (goal at most 920).
- ``vetchling_eco``: 26 passed; ``goals`` as above. Setup +0.514 ns at 7.233, hold +0.102 ns, 896.89 pJ, 68 ECO
  changes against the cap of 2,960.
- ``vetchling_lanes12``: 23 passed; ``crossings`` failed as in run 53 (the pending row was added after the run
  started), ``slack`` failed on one hold endpoint at the fast corner in both modes, -0.006 ns, the scan path
  ``u_residual_a1_pic1.address_q[7]`` to ``address_q[5]/SCD``; ``electrical`` passed, so the fanout fix holds. Setup
  +0.384 ns, 1,029 pJ a core cycle.
- ``vetchling_lanes12_eco``: the same hold endpoint at -0.011 ns in both modes; the run had not ended when this record
  was written, so its other groups are not given here.

The hold miss is on a scan shift path that the flow's shift hold repair took as met on its own extraction; it is not
fixed.

What was not run
----------------

- No release run: release 1.5 (commit 49f71a0) stays the released state. Release 1.6 was not made.
- The kit's extra DRC rules and the main DRC were not run on any of the four new layouts.
- The project's own checks of ``make signoff`` (scan shift and reset checks over the new chains, clock reports, the
  equivalence chain on the routed netlists, integration checks) were not run on these layouts; only the spare report
  and the floorplan check (in CI) were.
- Mutants and bench ran on commit c4b5f8b's RTL, which the later commits do not change.
- The spares' clock power was not read from the power report; the SRAM clock lead on the new trees was not read.
