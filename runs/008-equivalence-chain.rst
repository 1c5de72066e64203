Register names, the rtl check and the proof to the routed netlist
=================================================================

Runs 17 to 21 closed the comparison of the routed netlist with the RTL. The machine that had built runs 12 to 16 was
replaced, so every database here was built again from the committed files.

Register names (runs 17 and 18)
-------------------------------

In run 12 the rtl check could not pair the registers of the combiner, the egress packer, the scheduler, the parser
and the lanes' clear registers, and these stood under ``[[retimed]]``. The synthesis log and its register record
showed why: synthesis named the bits of unpacked arrays by element (``slot_sum[7][1]``), where sign-off's reading of
the RTL names them by bit. Naming them by bit alone then made synthesis, under the policy that keeps registers, join
rows of arrays that only constant indexes reach (``event_entry``, ``m1_low``, ``v_value``), which that reading keeps
apart. Synthesis now names array bits as sign-off's reading does, and a first pass writes the register record so
that the final pass holds every kept register to its name in the source (commit d9cbc47).

Run 17 was the whole sign-off of the base built so (commit 283651b, ``[[retimed]]`` unchanged): 29 checks passed,
and ``rebuilt`` and ``record`` failed because the views and the recorded figures were still those of the earlier
database. The rtl check passed with 7,468 of 34,497 compare points resting on random cycles, 6,739 of them behind
registers that never changed. Run 18 narrowed ``[[retimed]]`` to the two arrays that still did not pair, the
combiner's slot tags and slot sums; the rtl check then stopped with an error, since nothing behind them changed in
its random cycles (761 registers), so they could not stay there either.

Writes past the end (run 19)
----------------------------

Those two arrays have eight slots and are written at a 4-bit slot index. The language standard, the simulator,
synthesis and the equivalence proof drop a write past the end; sign-off's reading wraps it onto slots 0 to 7, so the
two readings of the same text differ there. Each of the three writes now names slots 0 to 7 only, which leaves the
function under the standard as it was (commit dd18ad3). Run 19 (``--only rtl``, a build of that RTL at 4 threads)
passed with no ``[[retimed]]`` entry: every register paired, and 873 of 48,309 compare points, in the regeneration
tree's and the residual update's adders and the combiner's multipliers, rest on 20,000 random cycles.

Routed netlist against the RTL (run 20)
---------------------------------------

Four direct proofs of the routed netlist against the RTL, on the run 19 database, did not complete:

=============================================== ===================================================================
Job                                             Outcome
=============================================== ===================================================================
registers free, no reset named                  no answer (exit 2) after 736 s: no relation found between the
                                                registers, 1,582 without a partner, among them the clock gates'
                                                copies
registers free, both resets named, copies of    no answer (exit 2): the budget of 1,800 s ran out with 9,852
clock gates allowed                             compare points open
registers free, clock gates read as enables     stopped at 480 s of its budget, without a verdict
registers paired, copies allowed                no answer (exit 2): 1,582 registers without a partner, among them
                                                the clock gates' copies and 30 register bits of the RTL (the low
                                                seven bits of the combiner's ``d3_low`` words among them) that have
                                                no flip-flop in the netlist
=============================================== ===================================================================

The stitched netlist has no gate copies, and its proof against the RTL (``make equivalence``) ends in about two
minutes. ``make equivalence-final`` therefore proves the routed netlist equal to the stitched one, register by
register with the gates' copies allowed, which takes seconds (commit 0abdeba). With one ``sg13g2_nand2_1`` of the
routed netlist made a ``sg13g2_nor2_1`` the proof failed: the checker ended without a verdict (exit 2) and named the
changed gate, ``_071799_``, as the suspect. ``make equivalence-final-bad`` requires exactly that.

Base revision against run 12
----------------------------

Run 21 was the whole sign-off of the rebuilt base at commit 50cd966: 30 checks passed and ``record`` failed, since
``runs/signoff.csv`` still held run 12's figures. Its die was 2977.44 um wide, 2.4 um narrower than the outline that
the specification fixes, because the floorplan stage still sized the core from the netlist; commit 8455a0e takes the
fixed outline. The table compares run 12 with the release run (`010-release-run.rst`_), which signed off the base on
that outline.

==================================== ============================== ==============================
Figure                               Run 12                         Run 27 (release)
==================================== ============================== ==============================
setup slack, func, slow, 7.548 ns    +0.159 ns                      +0.731 ns
worst hold slack                     +0.076 ns (shift, fast)        +0.079 ns (shift, fast)
clk insertion delay, clock report    2.480 ns                       2.397 ns
skew over every sink, sign-off       0.332 ns                       0.265 ns
port register skew                   0.124 ns                       0.109 ns
static IR drop, worst rail           0.151%                         0.120%
power on the workload, typical       133.9 mW                       136.0 mW
cells at synthesis (logic cells)     85,154 (80,947)                85,138 (81,045)
size check, planned cells            66,000 (lock of run 12)        81,000
die                                  2979.84 x 1871.10 um           2979.84 x 1871.10 um
rtl check, points on random cycles   6,595 of 32,073                870 of 48,309
``[[retimed]]`` entries              5 groups of registers          none
routed netlist proved equal to RTL   no                             yes, through the stitched netlist
core reset, worst recovery, 7.548 ns +1.470 ns                      +4.20 ns (flow)
core reset, worst recovery, 7.233 ns +1.171 ns                      +3.90 ns (flow)
reset removal, fast                  +0.364 ns                      +0.35 ns (flow)
mutants, whole draw and control      93.3% and 95%                  93.3% and 100%
==================================== ============================== ==============================

The recovery and removal figures are the flow's reports on the same database (its final report at 7.548 ns, the
ECO start report at 7.233 ns). The worst recovery is now at ``u_stage_scheduler.update_source_select[3]``, which the
core reset reaches through the test-mode multiplexer and the tree's four levels: five cells from the synchronizer,
where run 12 had about 30. The worst removal is at the ingress FIFO's ``packet_open``.

.. _010-release-run.rst: 010-release-run.rst
