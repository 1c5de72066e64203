Second revision: ECO rounds to 138.24 MHz
=========================================

``make eco`` times the base's routed database at 7.233 ns (``build/vetchling_eco/start_func.log`` and
``start_shift.log``), runs each round listed in ``eco/eco.mk`` on the database of the one before, and then fills,
extracts and streams the result. The figures below are from that build at commit 0f7f68e, on the base with the
outline fixed at RTL freeze (commit 8455a0e); the release run (`010-release-run.rst`_) built both again from a clean
clone and signed them off.

Where it started
----------------

The base meets 7.233 ns: the flow's worst setup slack there is +0.38 ns in ``func`` and +4.76 ns in ``shift`` (slow
corner, no negative TNS), and its worst hold at the fast corner is +0.10 ns in ``func`` and +0.07 ns in ``shift``.
Run 13's miss on the same period (``u_combiner.x0_symbol[0]`` to ``u_combiner.decision_data[18]``, -0.146 ns) was
gone before any round: runs 14 to 16 counted the vias' resistance, read each corner's capacitance and cut the clock
gates' groups by span (`007-base-closure.rst`_).

Of the worst 200 setup endpoints of ``clk`` in ``func``, 160 are in the combiner (its ``record_sum``,
``decision_data``, ``b1`` weighted sums and ``d2_value`` registers), 13 in the residual update (the worst,
``u_residual_update.current[1][30]``, at +0.38 ns), 15 at the read captures of the residual buffers' wrappers, and
the rest in the lanes' despread terms and code generators. They are long arithmetic paths of the pipeline and SRAM
read paths, driven in places by cells of drive 1. Hold at the fast corner is led by scan-data pins of flip-flops
(``u_regeneration_tree.tree_sum[73]``, +0.10 ns) and SRAM write inputs (+0.14 ns); in ``shift`` every setup path has
over 4 ns. Nothing on the hold side asks for a change.

Rounds
------

============ ============= ========= ============ ============ ===== ======= ===== ======= ======= ============ ===
Database     func WNS, TNS shift WNS hold, fast   hold, fast   added resized moved removed total   total of cap DRC
             (slow, ns)    (ns)      func (ns)    shift (ns)
============ ============= ========= ============ ============ ===== ======= ===== ======= ======= ============ ===
base         +0.38, 0      +4.76     +0.10        +0.07        none  none    none  none    none    0 of 3,108   0
round 1      +0.63, 0      +4.76     +0.10        +0.07        0     92      41    0       133     133 of 3,108 0
============ ============= ========= ============ ============ ===== ======= ===== ======= ======= ============ ===

Figures are the flow's, from the rounds' reports on their own extraction; the counts are those of
``scripts/eco_changes`` against the base's routed DEF, which count as sign-off does (a resized cell that
legalization shifted counts as moved too). DRC is the router's violation count after the round's incremental route.

Round 1 (``eco/round_1.tcl``). Cause: the base has 0.68 ns of setup slack at its own period but only 0.38 ns at
7.233 ns, so the second revision would ship with less margin against extraction than the base. Fix: setup repair
with a margin of 0.7 ns, limited to sizing and pin swaps, so that no cell is added, no logic changes and the clock
tree stays whole. It resized 92 cells (22 to ``sg13g2_nand2_2``, 21 flip-flops to ``sg13g2_sdfrbpq_2``, 19 to
``sg13g2_inv_2``, and the rest to other inverters, buffers and gates of drive 2 to 8), and legalization shifted 41
of them; 240 nets were routed again. The worst setup slack in ``func`` rose to +0.63 ns; sizing alone reached no
further. No register moved across logic, so no retiming proof was needed; the routed netlist is proved equal to the
RTL like the base's (``make equivalence-final EQUIVALENCE_BUILD=build/vetchling_eco``).

No second round was run: every endpoint already meets 7.233 ns with over 0.6 ns, hold is unchanged at +0.07 ns,
and the clock tree's last level, where useful skew would go, was not needed, so ``[frozen]`` keeps the whole tree.
Listing the last level's buffers under ``except`` cannot stand while they are unchanged: a ``--only
frozen`` run of the second revision with ``except = ["clkbuf_leaf_*"]`` failed with ``frozen.except names that match
no change: clkbuf_leaf_*``. The configuration therefore leaves ``except`` out and says why.

Earlier builds
--------------

The same round ran on two earlier bases whose outline the floorplan stage had sized again from the netlist (runs 22
and 23, a die 2.4 um narrower): with a margin of 0.75 ns it resized 220 cells (69 also moved) and took the flow's
worst slack from +0.43 to +0.75 ns; sign-off then read +0.785 ns at 7.233 ns, hold +0.118 ns and 289 changed cells,
and passed every check but ``record``, which had no row for the second revision yet.

.. _007-base-closure.rst: 007-base-closure.rst
.. _010-release-run.rst: 010-release-run.rst
