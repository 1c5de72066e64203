A short core reset, the clock tree's leaves, and the four layouts again (runs 76 to 87)
=======================================================================================

Fault
-----

Release 1.7's RTL (commit b32e368) replayed old ingress beats after a core reset shorter than about two ``ing_clk``
cycles. Its copy of ``rst_n`` in ``ing_clk`` (``u_core_reset_ingress``, an aligned ``reset_sync``) clears the FIFO's
write side only on the second ``ing_clk`` edge after ``rst_n`` falls, while the read side is cleared at once and
released on the second ``clk`` edge after ``rst_n`` rises. After a short pulse the read side restarted with its
pointer at zero while the write side still held its pointer from before the reset. The write pointer's synchronizer
carried that pointer into ``clk``, the FIFO looked full of words, and the read side took up to 32 stale beats, which
the parser took as new packets: MASK, SELECT, WEIGHTS or TABLE packets applied again, or dropped-packet counts that
the host never caused. Release 1.6's RTL, whose copy asserted at once, did not have the fault.

Mend
----

Commit 08ba163 clears the write pointer (``write_binary``, ``write_gray``) with ``rst_n`` at once as well, through
the ``ing_clk`` copy that already clears ``ing_ready`` (``u_core_reset_ready``), and releases it with the aligned
copy. A read side released after a short core reset then reads a write pointer of zero. The pointer feeds no
register that survives a core reset (the words at its old and new address are read again only after they are written
anew), so the aligned assertion stays for every register that does. ``ing_ready`` still rises on the fifth
``ing_clk`` edge after a release. The interface (section Resets) and the specification (section Clocks and modes)
say which write-side parts clear at once.

A metal-only change was not attempted: the mend rewires the clears of ten registers to a new AND of two reset nets,
and the layouts were built again from the RTL, once with the tree builder's own leaf choice (run 76), which put the
base's energy over its bound, and then with ``sg13g2_buf_4`` leaves (commit 41a17c5, run 82).

Test
----

The bench scene ``short_core_reset`` (verification document, section Runs) runs after the core reset scene in
``+test=core_reset+short_core_reset +seed=1``: 30 pulses of ``rst_n`` from 0.3 ns to 48.8 ns (three ``ing_clk``
cycles) at changing phases of both clocks, each after a TABLE to slot u and 16 to 18 MASK packets enabling user u,
each followed by one SAMPLES packet that must run with mask 0.

================================ ============================================== =========================
Run                              release 1.7's RTL (commit b32e368)             RTL of commit 08ba163
================================ ============================================== =========================
``+test=core_reset+``            fails at 8 lanes (14 of 30 blocks with user u  passes, 8 and 12 lanes
``short_core_reset +seed=1``     enabled, pulses of 0.3 to 8.4 ns) and at 12
                                 (15 of 30)
``+test=core_reset +seed=1``     passes                                         passes, 8 and 12 lanes
================================ ============================================== =========================

Clock tree leaves
-----------------

The base built from commit 08ba163 (run 76) came to 920.53 pJ a core cycle in sign-off's power check (run 77), over
the bound of 920, against 911.4 pJ in release 1.7. Sign-off's per-instance power put the whole difference in the
clock tree: 29.55 mW against 28.25 mW, with the registers, logic and SRAMs within 0.3 mW of release 1.7. The tree
builder had sized the leaves to its slew aim of 83.6 ps wherever the rows had room: 1,169 of the 2,386 leaves were
``sg13g2_buf_8``, against 359 in release 1.7's tree.

- Run 81 (commit 342ab95) set the aim to 0.105 ns. The base's ``sg13g2_buf_8`` leaves fell to 271, but the aim
  slowed every level of the tree: in the flow's report the routed base had setup +0.44 ns (+0.71 ns in run 76), three
  SRAM input pins under zero hold at the fast corner (-0.020 ns) and SRAM clock leads down to 0.174 ns, and the
  derivative -0.09 ns of setup at 7.233 ns before its ECO round. Commit 52502d7 takes it out again.
- Run 82 (commit 41a17c5) has ``sg13g2_buf_4`` drive every cluster of registers and leaves the levels above to the
  tree builder. At the tree stage the base has 1,926 ``sg13g2_buf_4``, 242 ``sg13g2_buf_2`` and 87
  ``sg13g2_buf_8`` leaves.

Runs
----

- Run 76: the four layouts built from commit 08ba163 (flow's report: base setup +0.71 ns, hold +0.08 ns at the fast
  corner; derivative +0.56 ns, +0.11 ns). The project checks stopped on the derivative's second revision:
  ``eco-gate-enables`` took a delay cell (``sg13g2_dlygate4sd2_1``, a port buffer ahead of a clock gate's enable) for
  a latch, with and without its bad input. Commit 0b3a864 walks through the delay cells; the check's bad input still
  fails (run 82).
- Runs 77 to 80: sign-off with ``--record`` on run 76's layouts: every group passed but ``goals`` on the base,
  920.53 pJ a cycle (second revision 917.78 pJ; setup +0.813 and +0.733 ns, derivative +0.598 and +0.466 ns).
- Run 81: the slew aim, as above; stopped before its second revisions.
- Run 82: the four layouts of commit 41a17c5 and the project checks of ``make signoff`` on them. The project checks (views, spare report, gate enables, scan shift,
  four-state reset check, clock report, integration check, frozen grid, the timed reset sweep and the equivalence
  chain, each with its bad input) passed on all four layouts and failed on their bad inputs, the delay-cell case of
  the gate-enable check on the derivative's second revision included, with one exception on the first pass: on the base the proof from
  the RTL to the stitched netlist ran out of its wall budget (INCONCLUSIVE) while the machine ran the four record runs
  beside it, and make left the base's proofs to its routed netlist unrun. Run again on the same build with the
  machine less loaded, the RTL proof, the proof to the base's routed netlist and its one-gate bad run, and the
  test-mode bad run all ended as they should (EQUIVALENT, failing as it should, NOT-EQUIVALENT). The timed sweep split no step on either first revision and split steps
  on its bad input in both scenes (base: 56 and 23 of 401).
- Runs 83 to 86: sign-off with ``--record`` on run 82's layouts. Every group run passed but ``routing`` on three of them, whose rule
  check of one tile had not ended after its time-out on a machine running the project checks, the record runs and
  the niced extra-rule DRC runs together; ``routing`` passed on the derivative's second revision.
- Run 87: ``signoff run`` with ``--release`` of each configuration in the working checkout at commit ee5f1d4 on
  run 82's build, started after the record runs (not a clean-clone release run). The base ended ``SIGNOFF PASS
  vetchling: 31 passed; not applicable: frozen, levels, faults`` in 5,707 s (``runs/excerpts/run87-vetchling-
  signoff.txt``): lines 98.4%, branches 97.3%, mutants 28 of 30 and 20 of 20, IR drop 0.151%, no DRC marker, clock
  power 27.42 mW, record within 2% of the record run. The second revisions' runs were stopped: the derivative's by the
  kernel's out-of-memory killer with four runs, their DRC decks and the project checks on the machine, the base's by
  hand to keep memory for the first revisions. The derivative ended ``SIGNOFF PASS vetchling_lanes12: 31 passed; not
  applicable: frozen, levels, faults`` in 7,308 s (``runs/excerpts/run87-vetchling_lanes12-signoff.txt``): lines
  98.4%, branches 97.3%, mutants 26 of 30 and 15 of 20 with the nine survivors that the verification document lists
  at 12 lanes (1, 2, 7, 21, 91, 98, 99, 104, 108), IR drop 0.135%, no DRC marker, LVS clean. The base's survivors are
  22 and 26, as before. The second revisions were not run again.

========================= ============= ============= ============== ============ ============================
Configuration             DEF MD5       setup, worst  hold, worst    energy       ECO changes
========================= ============= ============= ============== ============ ============================
``vetchling``             0819e5fa...   +0.562 ns     +0.097 ns      899.8 pJ     base
``vetchling_eco``         72520974...   +0.531 ns     +0.097 ns      897.2 pJ     55 resized, 16 moved (71)
``vetchling_lanes12``     6f73dfc0...   +0.428 ns     +0.099 ns      1,034.8 pJ   base
``vetchling_lanes12_eco`` f6cdb883...   +0.441 ns     +0.099 ns      1,031.5 pJ   125 resized, 58 moved (183)
========================= ============= ============= ============== ============ ============================

Sign-off's figures of runs 83 to 86. Synthesis: base 81,135 cells by sign-off's count, derivative 99,837. Clock
report (run 82): base insertion 2.489 ns, skew 0.451 ns, SRAM leads 0.198 to 0.248 ns with three pins 1 to 2 ps under
the target; derivative insertion 2.471 ns, skew 0.401 ns, leads 0.157 to 0.245 ns with five pins under it. ECO caps:
2,995 of 99,842 and 3,655 of 121,858 instances. Against release 1.7 the base gained 20 ps of setup and 18 ps of hold
and takes 11.6 pJ a cycle less; the derivative gained 0.30 ns of setup and 58 ps of hold.

Not run: a clean-clone release run of these commits, the kit's extra DRC rules on these layouts (the base's two runs
were started niced and killed with the machine's other runs), and the timed reset sweep on the second revisions.

The clean-clone release run of these layouts (release 1.8, run 88) and the extra-rule runs that followed are in
`Release 1.8: the short core reset mend's four layouts <027-release-run.rst>`__.
