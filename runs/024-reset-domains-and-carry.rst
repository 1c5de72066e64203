Reset copies aligned to the other clock, carry words after a record rewrite, and the four layouts again (runs 63 to 72)
=======================================================================================================================

Faults
------

Three faults of release 1.6 gave wrong data without any report at the ports.

- Carry words after a record rewrite. The scheduler's carry-valid rule compared the record pointer only, so it held
  after a TABLE packet had rewritten the record behind the pointer. The combiner writes carry words only for the
  symbols that cross under the block's own record, so a symbol could take the word that a block two back had left.
- The last sample word at an ingress reset. The registered sample write was cleared by the ingress reset's ``clk``
  copy. The take of a SAMPLES packet's last beat had already marked the buffer complete, so a reset in the next cycle
  dropped the write of the last word and the block ran with the word of an earlier block (antenna 1, chip 255).
- Mid-cycle clears across domains. Each reset's copy in the other domain asserted the moment its pin fell, at any
  point of the other clock's cycle. In ``clk`` it cleared the FIFO's read side and the parser's packet state, which
  feed registers that only the core reset clears (buffer states, parser copies, mask, pointers, table queue,
  counters); in ``ing_clk`` it cleared the pin register, from which the discard flag, count and Gray code load. A
  clear inside a setup window let each of them take the old or the new value on its own. Zero-delay simulation cannot
  show it, and sign-off does not judge reset-domain crossings.

Mend
----

Commit 6199794, with the register names of commit 7a1e036, changes the RTL once for both lane counts:

- The scheduler keeps a flag for each of the 32 record slots, cleared at each block start and set by every table
  write, and a carry counts only for a slot not written since the block before (specification, section Block
  convention).
- The sample write is cleared by the core reset alone.
- Each reset's copy in the other domain is an aligned ``reset_sync``: the pin clears its first stage at once, even with
  that clock stopped, and two more stages assert and release the copy just after that clock's edges. ``ing_ready``
  keeps an immediate clear from ``rst_n`` and the read side's out-of-reset flag one from ``ing_rst_n``, through
  two-stage copies of their own, since both must act with the other clock stopped. The ingress framing flag follows
  the pin register, the one register that samples the handshake. The write pointer and the discarded-packet count
  enter ``clk`` through three stages, so that their jump at an ingress reset reaches the read side no sooner than the
  aligned copy, which clears the read side. The rise of ``ing_ready`` stays on the fifth ``ing_clk`` edge at both
  revisions' clocks (interface, section Resets).

A metal-only change on the routed databases was not attempted. The mend adds 47 registers in three units (32 slot
flags in the scheduler at the centre, six reset stages, nine synchronizer stages in the FIFO at the west edge),
the slot compare of every user, and new reset nets, against 132 spare flip-flops spread over the die; the layouts
were built again from the RTL instead, once.

Tests
-----

==================================== =========================================== =============================================
Test                                 release 1.6 (commit 21fcd94)                mended RTL
==================================== =========================================== =============================================
``+test=config+carry_rewrite``       fails, 1,392 errors (block 103 SYMBOLS      passes, 8 and 12 lanes
                                     beat 1 first), 8 and 12 lanes
``+test=ingress_reset+``             fails, 4 errors at 8 lanes and 3 at 12:     passes; blocks of the first 8 or 9 steps
``last_beat_reset``                  blocks of three steps run with a stale      dropped and counted, the others run whole
                                     last word, and the read side's release
                                     one ``clk`` edge early
``make reset-split`` (timed          102 of 401 steps split the header take,     no split in either scene, base and derivative
gate-level sweep, slow corner)       173 of 401 the discard (DEF a863109d...)
==================================== =========================================== =============================================

The bench runs are in both tops' lists; the sign-off bench list holds at most twelve runs, so each new scene follows an
older one in a run (run 64 failed the design check with fourteen). The sweep and its bad input are in the verification
document, section Reset capture with cell and wire delays.

Runs
----

- Run 63: sign-off without bench and DRC on the first base layout of commit 6617de0: ``crossings`` failed, since
  synthesis named each two-stage copy's output register after the alias ``last_stage`` and the aligned copies' later
  stages are no reset endpoints; commit 7a1e036 drives each bypass from its own stage and lists the first stage alone
  for an aligned copy. The other groups passed: setup +0.542 ns, hold +0.079 ns, 911.4 pJ a core cycle.
- Run 64: bench, coverage and mutants on the base (commit a0a99da): ``design`` failed on fourteen runs.
- Runs 65 and 66: the same on commit 40bfdda: base 28 of 30 and 20 of 20 (survivors 22 and 26), derivative 26 of 30
  and 15 of 20, the nine survivors of section Survivors at 12 lanes of the verification document under new numbers
  (1, 2, 7, 21, 91, 98, 99, 104, 108).
- Run 67: ``make reset-split`` and ``reset-split-bad`` on the base (51 s) and the derivative (5 min with the machine
  busy): no split on the mended layouts, 47 and 32 (base) and 47 and 22 (derivative) split steps on the bad input.
- Run 68: the project checks of ``make signoff`` on the four layouts of commit 5b4a3db (views written and committed
  in e115c82). Every check passed and failed on its bad inputs, but for two bad runs of the base's equivalence chain:
  the second revision's changed-gate proof ended without a verdict and named the differing points
  (``u_combiner.v_value[0][10]`` and 31 more) instead of the changed gate, and the test-mode proof ended
  not-equivalent with the clock gates of synthesis among the unpaired registers instead of as suspects. Commit
  717a794 accepts these as well, where every named point lies in the changed gate's fan-out
  (``scripts/fanout_registers``, 32 registers) and where a clock gate is named; both bad runs then passed, and the
  same fan-out test fails with the points held against another gate's cone. The derivative's checks passed without
  the change.
- Runs 69 to 72: sign-off with ``--record`` of the four configurations (commit e115c82). Run 69 failed ``sdc`` on the
  base: its budgets counted from the reference register chosen on the flow's extraction, which on sign-off's own
  extraction lay 34 ps from the registers' mean at the slow corner (``egr_ready`` input budget 3.363 ns against
  3.3966 ns). Commit c8b0c04 lets sign-off take the register at the mean in each of its sessions, as the
  specification states the budgets; the flow's report, the hand-off views and the integration check keep the fixed
  register. Runs 70 to 72 passed every group run.
- Run 73: the base again with ``--record`` (commit c8b0c04): every group passed.

========================= ============= ============= ============== ============ ============================
Configuration             DEF MD5       setup, worst  hold, worst    energy       ECO changes
========================= ============= ============= ============== ============ ============================
``vetchling``             85799468...   +0.542 ns     +0.079 ns      911.4 pJ     base
``vetchling_eco``         b41f68b6...   +0.705 ns     +0.079 ns      908.6 pJ     41 resized, 14 moved (55)
``vetchling_lanes12``     678c41c4...   +0.128 ns     +0.041 ns      1,033.4 pJ   base
``vetchling_lanes12_eco`` c50c7a11...   +0.202 ns     +0.041 ns      1,030.1 pJ   48 resized, 13 moved (61)
========================= ============= ============= ============== ============ ============================

Against release 1.6 the base lost 8 ps of setup and gained 10 ps of hold; the derivative has 0.25 ns less setup
margin (+0.128 ns against +0.376 ns) and 74 ps less hold, both still met at every corner. Synthesis: base 80,899
cells by sign-off's count (79,715 at release 1.6), 14,840 registers; derivative 99,902 cells. Spares: base 69
islands of 1,104 cells, derivative 81 of 1,296. Clock report: base insertion 2.504 ns, skew 0.568 ns, SRAM leads
0.178 to 0.244 ns with three pins under the target (``u_regeneration_a0_p0`` on both ports at 0.178 ns,
``u_residual_a0_pic1`` at 0.187 ns), where release 1.6 had none; the routed feed trials found no feed for them
inside the window in eight rounds. Derivative: insertion 2.586 ns, skew 0.473 ns, leads 0.203 to 0.248 ns, all
inside. ECO caps: 2,978 of 99,290 and 3,650 of 121,674 instances.

Not run before the release: the kit's extra DRC rules on these layouts, and the timed reset sweep on the second
revisions.
