Verification
============

The top-level testbench drives ``vetchling``, or its derivative ``vetchling_lanes12`` at 12 lanes, only through its ports and checks every egress beat against a reference model. The model is written from the specification alone and computes each block bit for bit as the specification's section Function states it, so a SYMBOLS or RESIDUAL beat either matches exactly or fails the run. The bench stands in for the host on ingress and for the rake receiver on egress, and it keeps the host-visible state (mask, weights, record pointers, finger table and counters) next to the model.

Testbench
---------

============================ ==========================================================================
File                         Contents
============================ ==========================================================================
``tb/reference_model.sv``    package ``vetchling_model``: code generator, record decoding, despreading
                             by pieces, finger and user estimates, carry words and their validity,
                             stage 2 add-back, regeneration, interpolation, residual update, groups
``tb/stimulus.sv``           package ``vetchling_stimulus``: generator states from 24-bit code numbers,
                             transmitted chips, users and their records, received samples
``tb/scoreboard.sv``         package ``vetchling_bench``: ingress packet log, parser state, placement of
                             packets against block starts, expected egress beats, STATUS checks
``tb/host.sv``               package ``vetchling_host``: ingress driver, egress receiver, port rules,
                             resets, block pacing and the sanity checks
``tb/tests.sv``              package ``vetchling_tests``: one task for each ``+test`` name
``tb/vetchling_ports.sv``    interface between the bench's classes and the ports
``tb/vetchling_tb.sv``       top ``vetchling_tb``: clocks, the design as ``dut``, watchdog, lane count
                             and top from the defines ``BENCH_LANES`` and ``BENCH_TOP``
============================ ==========================================================================

One bench serves both lane counts. It takes the lane count and the design's top from the defines ``BENCH_LANES`` and ``BENCH_TOP``, which the bench of each design description names and sign-off passes to Verilator as ``-D``: 8 and ``vetchling`` in ``design.json``, 12 and ``vetchling_lanes12`` in ``designs/vetchling_lanes12.json``. Without them, as in the power simulation, it builds 8 lanes and ``vetchling``, and the runs print the same lines as with the base's defines. The lane count must equal the design's, because the workload run loads the design with the full load of that lane count (3 high-rate and 20 voice users of four fingers from 12 lanes up, 3 and 18 below). The core clock period comes from ``+period_ns`` and the ingress clock runs at 16.276 ns. Stimulus comes from seeds alone, so no file under ``tests/cases`` is needed. A run prints ``BENCH PASS`` as its last line only when every check passed. It prints ``BENCH FAIL`` and raises ``$error`` otherwise, and a watchdog ends any run at 3 ms of simulated time.

Every STATUS packet of a block that ran is also checked against the schedule of the specification's section Cycle budget. The model forms the block's voice groups by the grouping rule at the bench's lane count, which gives H, G and every U_g, and from them A. A block without voice users must report exactly A + 534 cycles, which is 537 with no user enabled. That figure holds only if egress had read the previous block's final residual before the stage 2 update could start, A + 270 cycles after the block's start. The bench takes this as shown when the last beat of the previous RESIDUAL packet was taken at the port at least 8 cycles before that point, counted from the earliest start that it allows the block (section Checks), and otherwise checks the block against the same figure from below. A block of G voice groups must report at least A + 536 + 528 G + 2 (8 U_2 + 3 + ... + 8 U_G + 3) cycles. The combiner's drains and the waits for the regenerator lanes' first decisions have no closed form, so a voice block is bounded from below only. A count that misses its figure raises ``$error`` with the block number, the expected figure and the reported count, and fails the run. Every run prints a line ``STATUS cycle checks`` with the number of blocks checked exactly and against the lower bound and the smallest margin over the bound, ahead of the count of STATUS packets. ``+cycle_check_offset=N`` adds N cycles to every expected figure. The bench selftest (``tests/bench_selftest.sh``) runs ``+test=saturation +seed=1`` with an offset of 0, which must pass with blocks of both kinds checked, and with an offset of 1000, which must fail with both messages.

Stimulus
--------

Each user has a 24-bit code number. The host sets a(0) = 2n0 + 1, a(i) = 2n_i, b(i) = n_(8+i) and d(i) = n_(16+i), steps the generator to the finger's chip-0 phase t0 = (256 - m) mod 256 and writes that state with its c2 bit into the finger's record word. Transmitted chips take z(255) as z(0). Received samples are the sum over users and fingers of the QPSK symbol times the scrambling and OVSF chip times the finger's channel weight (the record weight divided by 64) times the user's amplitude in sample units. Every chip also shows at half amplitude in the two neighbouring half-chip samples, the chips of the neighbouring blocks spill in, and noise is added before rounding and 12-bit saturation. The gain is g = 2^26 / E, where E sums w_I^2 + w_Q^2 over the user's enabled fingers and both antennas, which puts the estimate near the amplitude.

Fields that the design ignores carry random bits: unlisted header bits, bits 47:32 of TABLE payload beats, the OVSF code number above log2(SF), the spreading factor code of high-rate users and the words of disabled fingers.

Checks
------

========================== ======================================================================================
Check                      Rule
========================== ======================================================================================
SYMBOLS and RESIDUAL       every beat equal to the model, headers included, with ``egr_last`` on the last beat
STATUS                     type, flags, block number and unused bits exact, and the reset STATUS packet exactly
                           type 1 with the reset flag
cycles                     at least 256 cycles for each pass the block needs, at most 8,192 in runs whose
                           receiver never stalls, and the STATUS packet no earlier than the block's earliest
                           allowed start plus its cycles
counters                   blocks dropped, packets dropped and refused TABLE packets, summed since the last core
                           reset, within the events that can and must have been counted by then
drops                      a block dropped only while two earlier blocks can have held both input buffers
egress port                an offered beat held with its data until taken, ``egr_valid`` low in core reset
ingress port               no beat taken in an ingress reset, ``ing_ready`` low after four ``ing_clk`` edges of
                           core reset, and neither ``ing_ready`` nor ``egr_valid`` unknown out of reset
first access               the count of resets after which a beat waiting at the port is taken on the first
                           edge at which ``ing_ready`` is high, a reset pulse between two ``ing_clk`` edges included
reset release              after every release of the later reset pin, ``ing_ready`` low up to and rising on the
                           ``ing_clk`` edge that the interface gives (section Resets), worked out from the edges of
                           both clocks at the ports, with one edge earlier allowed only where a clock edge falls at
                           the very time of a pin's rise or an ``ing_clk`` edge at that of the ``clk`` edge of the
                           read side's flag, and the count of rises checked in the two reset runs and in the
                           ``last_beat_reset`` and ``short_core_reset`` scenes
sanity                     soft-symbol signs against the transmitted data and residual power, on top of the exact
                           comparison, where noise and load allow it
FIFO capacity              from 12 lanes: with the core clock stopped and the FIFO empty, the port takes 16 beats
                           on consecutive ``ing_clk`` edges and then none until the clock runs again
reset release in test mode at every lane count (from commit 21fcd94 on; before, from 12 lanes): after a release of both pins with ``test_mode`` at 1, where both resets
                           follow their pins, ``ing_ready`` rising on the second ``ing_clk`` edge after the first
                           one that follows the first ``clk`` edge after the release, with one edge earlier allowed
                           only where a clock edge falls at the very time of the release or of that ``clk`` edge
========================== ======================================================================================

The model decides which packets a block sampled from the times at the ports. A block starts no earlier than the sixth egress beat before the previous block's last SYMBOLS beat and no earlier than its own last sample beat. It starts no later than 0.5 us after the later of the previous SYMBOLS packet being taken and its own samples plus 1.5 us of ingress latency. A packet counts for a block when it precedes the block's SAMPLES packet or its last beat was taken 1.5 us before the earliest start, and for a later block when its first beat came after the latest start. A packet in between fails the run as a fault of the test, unless it changes nothing. The tests send configuration packets clear of these windows.

Runs
----

================================= ===========================================================================================
Run                               What it covers
================================= ===========================================================================================
``+test=traffic +seed=1``         two high-rate and ten voice users of one to four fingers (3, 4, 4, 4, 2 and more), SF 64,
                                  128 and 256 with spreading factor code 0, block numbers wrapping at 65535, a high-rate
                                  user enabled between blocks (O5), a user away for one block, new weights through a spare
                                  slot without losing a block (R4), and ingress idle cycles
``+test=traffic +seed=2``         the same with random finger counts, delays, weights and stage weights
``+test=workload +seed=1``        full load of the lane count with blocks back to back, printing the largest cycle count as
                                  ``FIGURE block_cycles`` and failing above 8,192 (O4)
``+test=edges +seed=1``           one voice user at mu_1 = 64 and mu_2 = 128 (O1), SF 256 and SF 64 users near 63 chips over
                                  four blocks (O2, O3), SF 8 with every finger at 63 chips and all 32 symbols decided with
                                  signal (R1), and fingers at 0 and 1 half-chip whose residual power with h = 128 is under a
                                  quarter of that with h = 0 (R3)
``+test=stalls +seed=1``          random ``egr_ready`` at 50% (E5), a receiver that raises ``egr_ready`` only after it sees
                                  ``egr_valid`` (R2), and ready at 25% with one voice user (E1)
``+test=stalls +seed=2``          the same with another scene
``+test=config +seed=1``          mid-block SELECT to a spare slot, refused TABLE packets to slots in use by the mask and by
                                  the running block, the left slot a spare after the block, two users on one slot, mask and
                                  weights mid-block, disable, write and enable mid-block (E3), malformed packets of every
                                  kind, a gap in block numbers, 300 dropped packets saturating the STATUS field
``+test=overflow +seed=1``        SAMPLES packets faster than blocks, with egress held and then free, drop counts, and the
                                  carry after a dropped block (R5)
``+test=core_reset +seed=1``      core reset alone with a block running, RESIDUAL on egress and SAMPLES half sent, the rest
                                  of that packet discarded and counted, blocks passing through until users are enabled,
                                  reset between packets with a header held through it, reset with egress stalled
                                  mid-packet, and the carry after a reset (E2, E4, R5), then both resets together with a
                                  block running, RESIDUAL on egress and a header waiting, ``rst_n`` released three
                                  ``ing_clk`` cycles before ``ing_rst_n``
``+test=ingress_reset +seed=1``   ingress reset alone mid-SAMPLES with a block running and the next header held through it,
                                  with egress reading RESIDUAL across the release and a beat taken on the first ``clk``
                                  edge after it, with egress held mid-RESIDUAL and the offered beat kept (R6), mid-TABLE to
                                  a spare slot, between packets with a header held through it (E4), and with the core
                                  clock stopped through the reset and let go 10 ns after the seventh ``ing_clk`` edge of
                                  the release, a header waiting
``+test=saturation +seed=1``      estimates, carry words and both sides of the stage 2 add-back beyond 16 bits, q' and x at
                                  their limits with mu up to 255 and weights near 127, and a residual held at its 12-bit
                                  limits, from users at the largest gain behind strong and weak signals
``+test=lanes +seed=1``           users 21 and 22, a high-rate user of two fingers that leaves lanes spare, a full group with
                                  every finger at 63 chips, and SF 256 users that complete their symbols at a pass end
                                  behind six SF 64 users
``carry_rewrite`` scene           carry words under an unchanged record pointer: voice user 13 alone at SF 256 on spare slot
                                  23, its slot rewritten between blocks 101 and 102 with every finger at 0 or 1 half-chip,
                                  where no symbol crosses, and back before block 103, which must start symbol 0 afresh in
                                  both stages; the user moved to slot 25 and back with slot 23 rewritten in between (block
                                  105), and a SELECT to the slot that it already points to, which keeps the carry (block
                                  106); high-rate user 0 with a finger at 63 chips rewritten to a largest delay of 8 chips
                                  and back, so that symbols 24 to 31 of block 203 start afresh. The run also fails when the
                                  model's carry validity of a block is not the one that its scene is built for
``last_beat_reset`` scene         an ingress reset after the pins have taken a whole SAMPLES packet, no user enabled: the
                                  fall swept from half a ``clk`` cycle to 16 cycles after the last beat's transfer in 32
                                  steps of half a cycle, ``ing_rst_n`` held low over one to three ``ing_clk`` edges. Each
                                  block must either be dropped and counted in the next STATUS packet or run with a
                                  RESIDUAL packet equal to its 512 sample words, and both outcomes must occur. The run
                                  prints how many steps gave each, in step order as ``d`` and ``r``
``short_core_reset`` scene        a core reset alone as one pulse of ``rst_n``, 30 widths from 0.3 ns to three ``ing_clk``
                                  cycles (48.8 ns) in geometric steps, falling at phases of both clocks that change from
                                  step to step and never within 0.1 ns of a rising clock edge; 12 pulses hold no rising edge
                                  of either clock. Before each pulse a TABLE packet writes slot u (0 to 2) with four enabled
                                  fingers and 16 to 18 MASK packets enable user u, which leaves the FIFO's write pointer at
                                  16 to 18 and a MASK beat in every entry; after the reset STATUS packet one SAMPLES packet
                                  follows. Each block must run with mask 0, read from the port: STATUS with every counter at
                                  0, a SYMBOLS header alone, a RESIDUAL packet equal to the samples and no other egress
                                  packet, and the model must predict the same. The run prints the steps, widths and
                                  outcomes in step order as ``0`` (mask 0), ``u`` (a user enabled) and ``x``
``buffer_order`` scene            two blocks waiting at once, one in each input buffer. With ``egr_ready`` held low, a block
                                  that ends frees its input buffer and offers its STATUS packet, and the next block cannot
                                  start before the packer has read that block's SYMBOLS packet, so a third SAMPLES packet
                                  fills the freed buffer while the second waits. In round 0 the second block arrives while
                                  the first runs in input buffer 0 and waits in buffer 1; in round 1 both arrive after the
                                  first has ended, and the second waits in buffer 0. ``egr_ready`` rises 0.5 us after the
                                  third block's words can have been parsed (1.5 us after its last beat), and the block that
                                  arrived first must start first: every block must run, and the STATUS packets must come in
                                  the order of the SAMPLES packets. The run prints each round's times as ``buffer order
                                  round``
================================= ===========================================================================================

The ``carry_rewrite`` and ``last_beat_reset`` scenes test the RTL changes of commit 6199794. Since the sign-off bench list holds at most twelve runs, each follows an older scene in one run, with the mask cleared between them: ``+test=config+carry_rewrite +seed=1`` and ``+test=ingress_reset+last_beat_reset +seed=1``. Both runs fail on the RTL of release 1.6 (commit 21fcd94) at 8 and 12 lanes, and pass on the present RTL. In ``+test=carry_rewrite`` release 1.6 adds the carry words of block 101 to symbol 0 of block 103 and those of block 104 to block 105, and in block 203 the words of block 201 to symbols 24 to 30 and that of block 202 to symbol 31. The stage 2 carry words formed in blocks 103 and 105 then change blocks 104 and 106 as well. In the ``last_beat_reset`` scene the RTL drops the blocks of the first 8 or 9 steps, up to about 30 ns after the transfer, and runs the others. Release 1.6 drops those of the first 10 or 11 and runs the blocks of the next three steps with a stale last word (antenna 1, chip 255).

The ``short_core_reset`` scene tests the rule of the interface (section Resets) that a core reset of any width, down to a pulse with no clock edge inside it, resets all core state and leaves the mask at zero. It follows the core reset run in ``+test=core_reset+short_core_reset +seed=1``. On the RTL of release 1.7 (commit b32e368) the run fails at 8 and 12 lanes. In the simulator the blocks of 14 steps at 8 lanes and 15 at 12, all with pulses of 0.3 to 8.4 ns, ran with user u enabled (17 SYMBOLS beats, every RESIDUAL beat apart from the samples, 1,072 cycles against the schedule's 537), and each of their STATUS packets counts one dropped block; the other pulses up to 8.4 ns and every pulse from 10.05 ns up gave mask 0. Verilator stops the run at the scoreboard's first error, the 1,072 cycles of the first step's block. On the RTL of commit 08ba163 the run passes at both lane counts with all 30 blocks at mask 0, and ``+test=core_reset +seed=1`` alone passes as well. The joined run ends at about 810 us of simulated time, of which the scene takes about 575 us. In the sign-off bench check (``signoff run signoff/vetchling.toml --only design,bench`` and the same with ``signoff/vetchling_lanes12.toml``), on a copy of this tree with the RTL of commit 08ba163, every run passed at both lane counts, and Verilator 5.046 took 2.6 s for the joined run at 8 lanes and 3.1 s at 12 against the limit of 20 s a run. The bench list runs the scene with ``clk`` at the first revision's period alone. Run by hand at the second revision's period of 7.233 ns as well, and with seeds 2 and 3 (run 91, in the run record of release 1.8), it gave mask 0 in every step on the RTL of release 1.8, at 8 and 12 lanes, and on the RTL of release 1.7 15 of 30 blocks with the user enabled at 7.233 ns at both lane counts (14 at 8 lanes and 7.548 ns, whatever the seed). The seed changes the samples but not the pulse times, so each period tests one fixed set of 30 pulse phases.

The ``buffer_order`` scene tests the rule of the interface (section Where requests meet) that of two waiting blocks the one whose SAMPLES packet came first starts first. It follows the overflow run in ``+test=overflow+buffer_order +seed=1``. Before it, no run of the bench had both input buffers waiting at once. With the parser instrumented outside ``rtl/`` to print the state of both buffers whenever a buffer's 512 words were complete, the twelve runs with the scene gave 181 such events at 8 lanes and 186 at 12, and only the scene's two, one in each round, had the other buffer waiting: in round 0 buffer 0 completed while buffer 1 waited, in round 1 buffer 1 while buffer 0 waited. In the overflow run egress runs again before a third block has filled the buffer that the first block freed, so the second block starts first in any case. A copy of the RTL whose parser takes the other buffer as waiting when it is in any other state (``other_waiting`` in ``packet_parser``, ``!=`` for ``==``) starts the later of two waiting blocks first, and passes the twelve runs without the scene at 8 and 12 lanes (sign-off's bench check on a copy of commit 1ea6b12 with that line changed). With the scene, the joined run fails on that copy at 8 and 12 lanes and the other eleven pass; the scene alone fails in the simulator too. In round 0 the STATUS packet of the third block comes first, so the scoreboard takes the second block as dropped while a buffer was free and expects a dropped block in the counters, and the second block's STATUS packet later names a block that can no longer run. The scene alone at 8 lanes, in the simulator, prints:

.. code-block:: none

   ERROR at 86.194 us: block 2 (ingress packet 9 (SAMPLES)) was dropped although at most 1 block held an input buffer
   ERROR at 86.194 us: STATUS 1000030903000000: counters since reset are 0 dropped blocks, 0 dropped packets,
   0 refused, expected 1..1, 0..0, 0..0 with 0..0 either blocks or packets
   ERROR at 90.497 us: buffer order round 0: block 2 did not run

Round 1 alone, on a copy of the bench that leaves round 0 out, fails on the faulty copy as well. Run by hand at seeds 1 to 5, with ``clk`` at 7.548 and at 7.233 ns, at 8 and 12 lanes, the scene passes on the RTL in all 20 runs and fails on the faulty copy in all 20 (run 95). ``tests/bench_selftest.sh`` builds that copy and keeps the scene in the simulator, beside a run of the unchanged RTL that must pass both rounds. The scene adds about 220 us of simulated time to the overflow run (503 us in all at 8 lanes, 1.6 s in Verilator). In the sign-off check of bench, coverage and mutants on the tree of commit 4b9ab81 (run 95) every run passed at both lane counts, coverage rose to 98.481% of lines (1,880 of 1,909) and 97.549% of branches (796 of 816) at 8 lanes and 98.482% (1,881 of 1,910) and 97.552% (797 of 817) at 12, and the mutant draws gave the same figures as before: 28 of 30 and 20 of 20 at 8 lanes, 26 of 30 and 15 of 20 at 12, with the same survivors.

In the sign-off bench check at 8 lanes the twelve runs took 8.4 s of simulation together in Verilator on commit 1de9154, on a machine busy with other work (7.1 s for the bench of commit 6079785 in an earlier check on the same machine), and the workload run measured ``bench_block_cycles`` at 7,752 against the limit of 8,192.

With the two scenes run as separate runs, the sign-off bench and coverage checks at 8 lanes (``signoff run signoff/vetchling.toml --only bench,coverage``) passed on the RTL of commit 6199794, with coverage at 98.376% of lines (1,878 of 1,909) and 97.304% of branches (794 of 816); the design check then failed on fourteen runs against its limit of twelve, which the joined runs keep.

From 12 lanes three runs do more. At 8 lanes they run as before, so that the base's runs, and the bench, coverage, mutant and energy figures recorded with them, stay as they are. ``+test=lanes`` takes its full group from the last ``LANES``/4 users, 21 and 22 at 8 lanes and 20 to 22 at 12, so that the pieces at 63 chips reach lanes 8 to 11. From 12 lanes it then adds three blocks of users 12 to 14 of four fingers at SF 256, 64 and 128, one full group in which user 14, the highest enabled user, follows user 13, which still fits. ``+test=ingress_reset`` starts with both resets released together with ``test_mode`` at 1, 1 ns after an ``ing_clk`` edge, and then both again with ``test_mode`` at 0. That adds two rises of ``ing_ready`` to the run's count, nine in all. Before its last block the run stops the core clock with the FIFO empty and sends a TABLE packet to a spare slot, of which the port must take 16 beats (section Checks). The clock is stopped 100 ``clk`` cycles after egress goes quiet, because the WEIGHTS beat of the scene before is taken at the port only after that scene lets the clock go, and a stop at once would leave it in the FIFO with room for 15 beats. The workload run needs no change: it already takes 20 voice users from 12 lanes up.

Runs at 12 lanes
~~~~~~~~~~~~~~~~

Sign-off ran the function checks of both configurations on the RTL of commit 74a2f28 with this bench, each into its own folder:

.. code-block:: none

   signoff run signoff/vetchling_lanes12.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/lanes12.bench
   signoff run signoff/vetchling.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/base.bench

Every run passed at both lane counts. The table gives each run's simulated time and Verilator's wall time from the bench check of those two sign-off runs, on a machine that was running another sign-off at the same time.

=============================== ====== ================ ================ =============================================
Run                             Result 8 lanes          12 lanes         Figure
=============================== ====== ================ ================ =============================================
``+test=traffic +seed=1``       pass   325 us, 1.04 s   260 us, 0.59 s
``+test=traffic +seed=2``       pass   289 us, 0.78 s   254 us, 0.60 s
``+test=workload +seed=1``      pass   260 us, 0.70 s   225 us, 0.61 s   ``FIGURE block_cycles``: 7,752 at 8 lanes,
                                                                         6,572 at 12 lanes (limit 8,192)
``+test=edges +seed=1``         pass   198 us, 0.33 s   198 us, 0.38 s
``+test=stalls +seed=1``        pass   276 us, 0.74 s   250 us, 0.54 s
``+test=stalls +seed=2``        pass   272 us, 0.91 s   245 us, 0.52 s
``+test=config +seed=1``        pass   244 us, 0.45 s   208 us, 0.49 s
``+test=overflow +seed=1``      pass   280 us, 1.01 s   293 us, 0.64 s
``+test=core_reset +seed=1``    pass   235 us, 0.49 s   233 us, 0.49 s
``+test=ingress_reset +seed=1`` pass   219 us, 0.48 s   219 us, 0.51 s   nine rises of ``ing_ready`` at 12 lanes, seven
                                                                         at 8
``+test=saturation +seed=1``    pass   88 us, 0.15 s    88 us, 0.18 s
``+test=lanes +seed=1``         pass   97 us, 0.32 s    127 us, 0.28 s   ten blocks at 12 lanes, seven at 8
all twelve                             7.4 s            5.8 s            sign-off's ``rtl_simulation_s``: 5.97 s and
                                                                         5.55 s, against the limit of 40 s
=============================== ====== ================ ================ =============================================

The stage scheduler's assertions, ``subtract_turnaround`` among them, held in every run at both lane counts: the builds compile them, and a failed assertion fails a run. Seeds 2 to 9 of every run at 12 lanes, run outside sign-off with the same build, passed as well, and the workload measured 6,575 to 6,590 cycles on them.

=============================== ======================================== ========================================
Figure                          ``vetchling``, 8 lanes                   ``vetchling_lanes12``, 12 lanes
                                (``build/signoff/base.bench``)           (``build/signoff/lanes12.bench``)
=============================== ======================================== ========================================
``bench_block_cycles``          7,752                                    6,572
lines covered                   98.361% (1,860 of 1,891)                 98.362% (1,861 of 1,892)
branches covered                97.143% (782 of 805)                     97.270% (784 of 806)
mutants caught, whole draw      28 of 30 (bar 26), one proved            26 of 30 (bar 26), three set aside by
                                equivalent and redrawn                   rule and redrawn
mutants caught, control logic   20 of 20 (bar 14), one proved            15 of 20 (bar 14)
                                equivalent and redrawn
=============================== ======================================== ========================================

The base's figures are those recorded before the derivative was added, and its runs print the same lines as before: the logs of a bench check made before the change (``build/signoff/base.before``) and of ``build/signoff/base.bench`` differ only in the line number of ``$finish`` in ``tb/vetchling_tb.sv``, with the same FIGURE line, STATUS counts and cycle counts of both clocks in all twelve runs. A compile of the bench without defines gives the same lines too. The derivative's survivors are in section Known mutation survivors.

Cycle counts against the schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The STATUS cycle check (section Testbench) was run outside sign-off in Verilator 5.046 on the RTL of commit 0f69518 at 7.548 ns. Every run passed at both lane counts, and at 12 lanes again with every register starting at all ones (``+verilator+rand+reset+1``), with the same counts. No block without voice users ran while the previous RESIDUAL packet could still hold its stage 2 update, so every such block was checked exactly. The check adds its line to each run's log, and the other lines stay as they were.

=============================== ========================== ==========================
Run                             8 lanes: exact, bounded,   12 lanes: exact, bounded,
                                smallest margin            smallest margin
=============================== ========================== ==========================
``+test=traffic +seed=1``       0, 8, 261                  0, 8, 223
``+test=traffic +seed=2``       0, 8, 198                  0, 8, 190
``+test=workload +seed=1``      0, 4, 564                  0, 4, 437
``+test=edges +seed=1``         8, 7, 48                   8, 7, 48
``+test=stalls +seed=1``        0, 11, 83                  0, 11, 83
``+test=stalls +seed=2``        0, 11, 65                  0, 11, 65
``+test=config +seed=1``        0, 8, 180                  0, 8, 150
``+test=overflow +seed=1``      0, 5, 259                  0, 6, 211
``+test=core_reset +seed=1``    1, 9, 154                  1, 9, 137
``+test=ingress_reset +seed=1`` 0, 9, 154                  0, 9, 137
``+test=saturation +seed=1``    2, 5, 38                   2, 5, 38
``+test=lanes +seed=1``         0, 7, 83                   0, 10, 122
all twelve                      11, 92, 38                 11, 96, 38
=============================== ========================== ==========================

The exact checks are of one high-rate user (1,072 cycles) in ``+test=edges``, two (1,596) in ``+test=saturation`` and none (537) in ``+test=core_reset``. The smallest margin over the lower bound, 38 cycles, is that of a block of one voice group with no high-rate user.

Readings of the specification
-----------------------------

=========================================== ================================================================================
Question                                    Reading in the bench
=========================================== ================================================================================
counter of a SAMPLES packet cut by a core   either the dropped-block or the dropped-packet counter of the first STATUS after
reset                                       the reset STATUS packet
cycles of the reset STATUS packet           zero, as every field but the type and the reset flag
chip-0 c2 bit when t0 is even               taken from the generator state, and the host writes the two consistently
user with no enabled finger                 M taken as 0 and estimates zero, and no run enables one
TABLE cut by a reset                        slot contents unknown afterwards, so the runs cut writes to spare slots only and
                                            rewrite them before use
blocks waiting at an ingress reset          kept, which ``+test=last_beat_reset`` scene shows for blocks that the parser completed
                                            just before the reset
packets in the FIFO at a reset              lost without a count, and the runs reset with the host idle, or mid-packet after
                                            the parser has taken the header
the final RESIDUAL packet                   sent without waiting for a next block
capacity of the ingress FIFO                16 beats, its 16 entries: with ``clk`` stopped the port takes 16 beats in a row
                                            and then holds ``ing_ready`` low, since the interface lets ``ing_ready`` fall
                                            when the FIFO fills, not before
``clk`` edge of the read side's flag when   the later of the third ``clk`` edge after the rise of ``rst_n`` and the fourth
the two pins rise at different times        after the rise of ``ing_rst_n``, each counted from that pin's own rise, as the
                                            release of the read side after each reset gives it
rise of ``ing_ready`` after a release in    the rule of the interface (section Resets) without the synchronizers: the write
test mode                                   side leaves reset at the release, the read side raises its flag on the first
                                            ``clk`` edge, and the flag reaches ``ing_ready`` through two ``ing_clk`` stages
                                            and the ready register, so from the first ``ing_clk`` edge on
=========================================== ================================================================================

Not checked by the bench
------------------------

The bench sees the ports alone. The order of decision-buffer reads and writes (O3) and the high-rate subtract turnaround of at most 12 cycles (B4) are left to the assertions in the stage scheduler, which sign-off's mutation check leaves out of its runs. They held in every run at 8 and at 12 lanes. Gate simulation from random and all-ones starts (O5, E2) is run by sign-off on the netlists. The dropped-block counter is not driven to saturation, which would take 256 SAMPLES packets.

The despread value y' = sat_16(y >> s) cannot reach its limits. The two chips of a pair share c2e, so only one of them can add 4,096 and a pair adds at most 8,191 in either direction, which keeps y >> s within 32,764 of zero at every spreading factor.

Equivalence
-----------

Three proofs join the RTL to each routed revision, and a fourth joins each second revision to its first. The project's two hold ``scan_en`` at 0 and leave ``test_mode`` free, so
they cover capture and the resets' test bypass as well as functional operation; sign-off's hold both at 0:

- ``make equivalence`` proves the stitched netlist equal to the RTL, with registers free to pair as the proof needs
  and an unknown of the RTL allowed to take either value.
- ``make equivalence-final`` proves the routed netlist of a revision equal to that stitched netlist, register by
  register, with the copies that the clock tree stage makes of each clock gate taken as copies. The routed netlist is
  written from the database without the scan outputs, which the RTL ties low, and without filler, decap and antenna
  cells. Both revisions are proved against the base's stitched netlist (``EQUIVALENCE_BUILD=build/vetchling_eco``
  selects the second). Together the two proofs join the RTL to each routed netlist. ``make equivalence-final-bad``
  changes one NAND2 of the routed netlist into a NOR2 and passes only when the proof fails and the checker names
  that gate as the place where the netlists part. ``make signoff`` runs both on both revisions. The derivative's
  revisions are proved the same way against the derivative's own stitched netlist at ``LANES`` = 12.
- ``make equivalence-revisions`` proves a second revision's routed netlist equal to its first revision's routed
  netlist with the same job, every register paired with its namesake, since the ECO rounds keep every register.
  Its bad run changes one NAND2 of the second revision's netlist and passes only on a failed proof that names it.
  ``make signoff`` runs both for the base's and the derivative's second revisions.
- Sign-off's equiv check proves the final netlist equal to the synthesized one, and its rtl check pairs the
  final netlist's registers with the RTL's by name.

Up to release 1.0 the first proof left ``test_mode`` free. Release 1.1's synthesis gated the clock of 2,662 registers,
took their hold multiplexers away and gave the new gates ``scan_en`` OR ``test_mode`` as test enable, so with
``test_mode`` at 1, ``scan_en`` at 0 and an enable at 0 the gate opened and such a register loaded where the RTL's
holds; that release's proof held ``test_mode`` at 0. Since release 1.2 these gates take ``scan_en`` alone, and both
proofs leave ``test_mode`` free again (the routed-netlist proof had held it at 0 up to release 1.1 as well).
``make equivalence-test-mode-bad`` proves a copy of the stitched netlist whose synthesized gates take ``scan_en`` OR
``test_mode`` and passes only when the proof fails at such a gate (NOT-EQUIVALENT at ``clockgate$_365`` on run 33's
build); ``make signoff`` runs it on the base. ``make gate-enables`` checks that every enable of these gates comes from
scan flip-flops and ports, so that none is unknown in capture, and its bad run moves one enable onto an SRAM output.

A single proof of the routed netlist against the RTL was tried first, on the base's routed netlist, and did not
complete. With registers free and no reset named it found no relation between the registers (1,582 without a partner,
among them the clock gates' copies) and ended without a verdict after 736 s. With both resets named and the gates'
copies allowed, it ran out of its 1,800 s budget. With the clock gates read as enables, it was stopped at 480 s of
its budget without a verdict. Register by register it cannot hold, since 30 register bits of the RTL (among them the
low seven bits of the combiner's ``d3_low`` words) have no flip-flop in the netlist. The chain through the stitched
netlist takes about two minutes for the first proof and seconds for the second.

Synthesis keeps every register one to one with the RTL and with its polarity. Before, it named the bits of unpacked
arrays by element, where the rtl check's reading of the RTL names them by bit; naming them by bit alone made it join
rows of arrays that only constant indexes reach, which that reading keeps apart. The rtl check then could not pair the
registers of the combiner, the egress packer, the scheduler, the parser and the lanes' clear registers, and those
stood under ``[[retimed]]``: 7,468 of 34,497 compare points rested on random cycles, in which 6,739 registers
behind them never changed. Synthesis now names array bits as that reading does, and a first pass lists the
registers that it keeps so that the final pass holds them to those names. The last mismatch was in the text: the
combiner wrote its slot tags and slot sums at a 4-bit index into arrays of eight slots, and a write past the end,
which the standard drops, is wrapped round by the rtl check's reading. The writes now name slots 0 to 7 only, with
the function unchanged. Without any ``[[retimed]]`` entry the rtl check pairs every register; in the release run (run 27) 870 of
its 48,309 compare points on the base and 887 of 48,372 on the second revision, in the regeneration tree's and residual update's adders and in the combiner's multipliers, stay
undecided and rest on 20,000 random cycles; the two proofs above cover them.

Random power-up states
----------------------

Sign-off's gate-level runs start every register from three random states and from all ones, and pass. A probe outside sign-off ran the workload on the 12-lane netlist from 40 random states, and on the RTL from 150, with the bench's own variables held at fixed values. Seeds 9 and 38 of the netlist and 5 of the 150 RTL starts never ended block 0. In each of them the core reset synchronizer's second stage started at 0, so ``core_reset_n`` was low from time 0 and the simulator saw no falling edge of the reset. A correlator lane's ``dump_event`` flag had started at 1 behind its closed clock gate, kept that value through the reset, and held the combiner busy, so the scheduler waited for the drain for ever. In silicon the asynchronous reset is level-sensitive and clears the flag while ``rst_n`` is low, as the interface document's section Resets requires. With ``rst_n`` held high for three clock edges at power-up, so that the reset falls once, both netlist seeds passed. The runs are a limit of edge-driven simulation of an asynchronous reset from a random start, and no run of the bench depends on them.

Known mutation survivors
------------------------

On the RTL of release 1.6 (commit 21fcd94), whose ``reset_sync`` instantiates its bypass multiplexer, the release run's draw left survivor 18 besides 22 and 26: ``u_ingress_reset.reset_n`` inverted at pin A1 of ``u_ingress_reset.u_bypass``, which acts only with ``test_mode`` at 1. The base's bench released the resets in test mode only from 12 lanes; it now does so at every lane count, and the same draw then catches 28 of 30 and 20 of 20, with 22 and 26 left (``signoff run signoff/vetchling.toml --only bench,coverage,mutants``, ``build/signoff/s22-bench``, after release 1.6).

The sign-off mutation check on the RTL of commit e8b2316, with the bench of that commit, caught 28 of 30 mutants in the whole draw and 19 of 20 in control logic, and left three alive. The bench now catches the one that the interface can see. The other two change no output from any state that the block reaches from reset in functional operation (``scan_en`` and ``test_mode`` at 0), as shown below. Scan shift can load any state, and the interface gives no behaviour for that. With the bench of commit 1de9154 the check (``signoff run --only lock,design,bench,coverage,mutants``) catches 28 of 30 in the whole draw and 20 of 20 in control logic. In both runs the check itself proved one mutant of each draw equivalent and drew another in its place.

=================================================== ===================================================================
Mutant                                              Outcome
=================================================== ===================================================================
first stage of the core-side ingress reset          caught by ``+test=ingress_reset +seed=1``, in whose reset with the
synchronizer stuck at 1 (``reset_sync``, instance   core clock stopped the mutant raises ``ing_ready`` one ``ing_clk``
``u_ingress_reset_core``)                           edge early
upper bound of user 10 held true in the first       survives, equivalent on every reachable state
lookup of the table loader (``stage_scheduler``)
``regen_request_enable`` raised at chip 202 of a    survives, equivalent on every reachable state
high-rate despread pass instead of chip 200
(``stage_scheduler``)
=================================================== ===================================================================

Core-side ingress reset synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the RTL of that draw the copy of the ingress reset in ``clk``, ``u_ingress_reset_core``, had two stages, and its first stage held at 1 released the read side one ``clk`` edge early. The copy is now an aligned three-stage ``reset_sync``, which that fault keeps from ever asserting, and four runs fail on it (``config``, ``core_reset``, ``ingress_reset`` and ``ingress_reset+last_beat_reset``). A fault that releases the aligned copy one ``clk`` edge early, on the second edge after ``ing_rst_n`` rises, also moves the read side's out-of-reset flag from the fourth ``clk`` edge to the third. By the rule of the interface (section Resets) this moves the rise of ``ing_ready`` only where an ``ing_clk`` edge falls between those two ``clk`` edges and the third ``ing_clk`` edge after the flag comes after the fifth after the release. At the bench's clocks the fourth ``clk`` edge comes at least 2.4 ns before the third ``ing_clk`` edge, so no reset at full clock rate can show the fault. The ingress reset run therefore holds the core clock low through one ingress reset and lets it go 10 ns after the seventh ``ing_clk`` edge of the release. The first four ``clk`` edges then come 13.8, 21.3, 28.9 and 36.4 ns after that ``ing_clk`` edge, the second ``ing_clk`` edge after it (32.6 ns) falls between the third and the fourth, and ``ing_ready`` must rise on the twelfth edge. A let-go from 6.1 to 13.7 ns after the ``ing_clk`` edge keeps that order, and 10 ns leaves about 3.7 ns on either side. The 1 ns of the earlier bench, chosen for the two-stage copy of release 1.6, puts both flag edges before the same ``ing_clk`` edge.

On a copy of the RTL in which the aligned branch of a second module takes its second stage as the output, and ``u_ingress_reset_core`` alone instantiates that module, the ingress reset run fails in Verilator and in the simulator alike with

.. code-block:: none

   ERROR at 187.236 us: ing_ready rose on ing_clk edge 11 after the reset release at 187048.838 ns,
   expected edge 12 (read side's flag on the clk edge at 187191.050 ns)

and the other thirteen runs pass on it in the simulator. ``tests/bench_selftest.sh`` builds that copy and keeps the run in the simulator, beside a run of the unchanged RTL that must pass. The RTL of release 1.6 raises the flag on the third ``clk`` edge as well and fails the same scene in the same way.

Upper bound of user 10 in the table loader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a load starts (``load_start``), the loader sets ``load_user`` to the lowest user u whose bit is set in ``running_mask`` with ``load_first`` <= u <= ``load_last``. The mutant holds u <= ``load_last`` true for u = 10, so its lookup returns the lowest user of the same set with user 10 added wherever user 10 is enabled and not below ``load_first``. Every user of either set is at or above ``load_first``. The two lookups therefore agree whenever ``load_first`` is enabled and not above ``load_last``, since both then return ``load_first``. A load starts in four ways, and in each of them that holds in every state reachable from reset.

1. In ``STATE_HIGH_RATE_SUBTRACT`` with another high-rate user left, ``load_first`` and ``load_last`` are ``high_rate_following``, the lowest set bit of ``high_rate_others``. Those bits are ``high_rate_left`` without the current user. ``high_rate_left`` is loaded from the enable mask in the same cycle as ``running_mask`` and only loses bits afterwards, so the user is enabled.
2. In ``STATE_HIGH_RATE_LOAD`` they are ``high_rate_user``. The state is entered at a block start only when a high-rate user is enabled, with ``high_rate_user`` the lowest of them, and after a subtract pass only when ``high_rate_others`` is not zero, with ``high_rate_user`` set to ``high_rate_following``.
3. When a census ends with ``census_found`` set (``PREPARE_LOAD``), they are ``census_first`` and ``census_last``. The census steps ``census_user`` only through users that the same lookup returns from ``running_mask``, so every user it visits is enabled. ``census_found`` is set only when a user is taken into the group, ``census_first`` is the first user taken since the census started (``census_started`` is cleared at every start) and ``census_last`` the latest, so ``census_first`` <= ``census_last``.
4. In ``STATE_VOICE_PREPARE`` with ``load_wanted`` set, they are again ``census_first`` and ``census_last``. ``load_wanted`` is set at the end of a group's streaming pass from ``group_pending`` and ``census_found`` of the census that started with that pass for the next group. No census starts again before the load, because ``STATE_VOICE_PREPARE`` starts one only once ``load_wanted`` is clear, and the other census starts need other states.

``running_mask`` changes only in ``STATE_BEGIN``, where no load starts, and a core reset clears the state machine, ``census_found`` and ``load_wanted``. With the loader instrumented outside ``rtl/``, the twelve runs of commit 1de9154 made 633 load starts, each with ``load_first`` enabled and not above ``load_last``, and a copy of the RTL with the mutation gave every egress beat at the same time and with the same value as the RTL in all twelve runs.

Request enable at chip 202
~~~~~~~~~~~~~~~~~~~~~~~~~~

``regen_request_enable`` goes only to the regenerator lanes, where it enables their symbol requests, and to the scheduler's ``decision_order`` assertion, which the mutation check leaves out. It is cleared at every block start, at the end of every subtract pass and at every stage entry. It is set at chip 200 of a high-rate despread pass, in the mutant at chip 202, or when a voice group's despread pass ends, which the mutant leaves alone. The two designs therefore run alike through chip 200 of each high-rate despread pass and afterwards differ only through the lanes' requests. That difference is gone before the subtract pass starts, as follows. Chips are counted by the scheduler's ``despread_count``, one a cycle.

The requests. A regenerator lane gets no chips during the despread pass, so it never advances there. Each lane with an enabled finger requests the first two symbols that it will spread and then waits with both in hand. A high-rate user has at most four fingers on eight paired lanes, so at most 16 reads follow. They are of symbols 24 to 31 of the previous block, completed from chips 0 to 62, or of symbols 0 to 3 of this block. The combiner writes a high-rate symbol when the first piece of the symbol eight later takes its slot, which for these symbols happens by chip 158 (symbol 11 ending at chip 8 x 11 + 7 + 63) and is followed by the write within a few cycles, so none of the reads waits at the combiner's interlock in either design. Their words are written again only at the flush after chip 262, where symbols 24 to 31 of this block replace those of the previous block, so both designs read the same values.

The bound. The reads share the decision port with the combiner's record writes, alternating with them when both want it, and share the multipliers with the pieces, which go first. From chip 64 on no finger is at its block edge, so each of at most four correlator lanes ends one piece every eight chips. The records, one for each symbol, are written within a few cycles and never fill the queue of four, so the pieces never wait and leave the multipliers free in at least four of every eight cycles. In the mutant the first request is made in the cycle of chip 203. A read takes the port one cycle after its request is taken, its word reaches the queue in front of the multipliers nine cycles after that, at most eight reads are in flight from the port to the end of that queue, and a lane counts a weighted symbol four cycles after it enters the multipliers. A count of these cycles for every pattern of four busy cycles in eight and every phase of the record writes gives every lane ready by chip 249 at the latest, against 247 in the RTL. The subtract pass starts at chip 255 in both, when the despread pass has read its last chip and every lane is ready, so the turnaround (B4) is the same. With the scheduler instrumented outside ``rtl/``, the latest chip with every lane ready was 246 in the RTL and 248 in the mutant over the twelve runs of commit 1de9154 and seeds 1 to 40 of the traffic run, and the turnaround was 4 cycles in every subtract pass of both.

The state. The pieces do not depend on the reads, so the despread pass, its pieces and its records are the same in both designs, except that a record write may go out a cycle later in the design in which a read took the port first. The last read takes the port at least 12 cycles before its weighted symbol is written, so by chip 236. From then on only record writes use the port, each in the first cycle in which its record is complete once any record that a read held back has gone out. A record completes for every symbol, one every eight chips, so one completes after that and is written in the same cycle by both designs before chip 246, ahead of the first request of the subtract pass at chip 257 at the earliest. After that write both designs hold the same state. The lanes have the same two weighted symbols and cursors, the combiner the same pieces, records, port history (``last_was_x``) and empty read queue, and the scheduler the same pass. Only storage that is written again before it is next read can differ, such as the entries of the read queue, whose order follows the order in which the reads were taken. From that cycle on the two designs are the same machine in the same state, so every later cycle and output agrees. A core reset puts both in the same reset state, an ingress reset touches neither the scheduler nor the combiner, and the egress packer reads the decision buffer only between blocks.

A cycle-by-cycle comparison of the scheduler's and combiner's controls in the traffic, workload, edges and lanes runs found the two designs apart only within chips 201 to 247 of each high-rate despread pass, and the egress beats of all twelve runs agree in time and value.

Survivors at 12 lanes
~~~~~~~~~~~~~~~~~~~~~

The draw at 12 lanes (``build/signoff/lanes12.bench``) is another draw, over the instances of ``vetchling_lanes12``. With the base's runs alone it caught 23 of 30 in the whole draw and 15 of 20 in control logic. The three scenes that the runs add from 12 lanes (section Runs) catch three more: the census's lookup after user 13 with user 14 left out, caught by users 12 to 14 in ``+test=lanes``; the test-mode bypass of the core side's ingress reset synchronizer, caught by the release in test mode; and a bit of the FIFO's claimed entries stuck at 1, caught by the FIFO capacity check. The nine that are left change no output from any state that the sign-off's runs reach, which start every register without a reset at all ones. The last two are argued below the table at more length.

=================================================== ===================================================================
Mutant                                              Why no run sees it
=================================================== ===================================================================
``scan_en`` inverted in the test enable of the      every register behind the open gate loads only under a condition
clock gate of regenerator lane 5 (all)              that also opens it, or reloads the value it holds, except
                                                    ``regen_a0`` and ``regen_a1``, which it zeroes where they are zero
                                                    already
``b1_flush`` stuck at 0 (all)                       a flush adds its piece to a slot sum after the record has read it,
                                                    and the slot is invalid until a piece opens it again at zero
``lane_paired`` of lane 10 stuck at 0 (all)         a high-rate load clears every correlator lane and fills lanes 0 to
                                                    3 only, so lane 10 copies a disabled finger either way
bit 4 of the product into ``d3_low`` stuck at 1     ``d3_low`` is added to a value whose low eight bits are zero, and
(all)                                               the sum is shifted right by seven, so its bits 0 to 6 reach no
                                                    output
``word_valid`` stuck at 1 in the loader's           every load reads word 1 first, which sets ``user_gain`` again before
``user_gain`` (control)                             a lane takes it at word 7, and no census read falls between the
                                                    words of a load
``term_valid && term_final`` stuck at 1 for lane    after the last chip the code phase stays in the same symbol for SF
10's ``pending_symbol`` (control)                   64, 128 and 256 at every delay; SF 8 runs on lanes 0 to 3 only
lane 11's term of ``lane_enable_mux`` inverted      ``c1_enable`` matters only in a high-rate flush, which selects
(control)                                           lane 0
``pending_symbol[7] == x0_symbol`` stuck at 1       lane 7's piece has always left the pending register before a read
(control)                                           of its own slot comes up, so no read is held and neither cycles
                                                    nor values change
lane 9's ``last_symbol`` never loaded (control)     the register keeps its start value of 31, at or above the last
                                                    symbol of every voice user, which ends no request early
=================================================== ===================================================================

The held regeneration read was thought to cost cycles. The STATUS cycle check (section Cycle counts against the schedule) bounds a voice block only from below, so it could not see extra cycles in any case, and none occur. Each block's cycle count was compared with and without the mutant, on sign-off's mutated netlist, in all twelve runs at 12 lanes and in seven scenes that make lane 7's last piece wait (SF 64 users with finger 0 at 0 chips and fingers 1 to 3 at 63 chips, and users of one, two and four fingers, so that lane 7 starts a user). Every count was the same. A copy of the RTL with the same fault and a counter of the reads that it held beyond the unmutated logic counted none in those runs and in 60 further runs of six tests at seeds 1 to 10. The reason is the order of events after a voice pass. Every lane sets its pending flag with the last chip, and the combiner takes the waiting pieces one a cycle from lane 0 up. The regeneration reads start three cycles later, also from lane 0 up, with one or two reads for every lane below the slot that holds lane 7. That slot is at least 4, since lanes 0 to 3 and the lanes of a user come before it, so lane 7 has cleared before its slot's first read. In the high-rate tier lane 7 is never loaded. The argument takes the one-piece-a-cycle order of the combiner from traces, including the worst pile-up that the runs make (12 lanes at 63 chips in ``+test=lanes``), and not from a proof.

Lane 9's ``last_symbol`` has no reset, and the mutant removes its only write, so it keeps its start value through every reset, SELECT, mask change, table write or move of lane 9 to another user. A loaded value is the symbol that holds chip 255, which for a voice user is always the last symbol of the block (3, 1 and 0 at SF 64, 128 and 256), so the comparison never ends a request early. Lane 9 never serves a high-rate user, and a lane of a pair does not read the register. Sign-off's runs start the register at 31, and from that value the lane behaves cycle for cycle as the unmutated design. A start value of 0 to 2 under an SF 64 user, or of 0 under an SF 128 user, would stop lane 9's requests early and change the SYMBOLS and RESIDUAL packets and the cycle count, as simulations of the mutated netlist from random starts showed. No functional sequence and no input of the bench can set that value, since it is reached only at power-up or through a scan shift, and neither is in the bench's reach in the RTL.

The bars are met at 26 of 30 (at least 26) and 15 of 20 (at least 14). None of the four in the whole draw can be caught by a run, so the draw leaves no margin at 12 lanes.

Reset capture with cell and wire delays
---------------------------------------

Each reset pin reaches the other clock domain through an aligned copy (section Clocks and modes of the specification), so that no register that survives one reset sees the other reset's clear between two of its edges. A copy that asserted with the pin, as in release 1.6, would let the clear reach the registers that feed one capture at different times, so that some of them take the old value and others the new one. Zero-delay simulation cannot show that, so ``make reset-split`` runs the routed netlist with its delays.

Delays
~~~~~~

``flow/write_sdf.tcl`` loads the routed database with the extracted parasitics of the slow corner (1.08 V, 125 C, capacitance scaled by 1.12) and the functional constraints with propagated clocks, and writes the netlist without fill and an SDF from the same session. The timer leaves the arcs of asynchronous clears out of timing by default and would write them as zero delay, so ``sta_preset_clear_arcs_enabled`` is set. The timer also writes zero for arcs from nets that the case analysis or a tie cell holds constant (18,917 rows on the current layout), and the bench holds ``scan_en`` and ``test_mode`` at those same values. ``tools/gate_sim_timed`` simulates the netlist in four states with the kit's cell models and the SDF's largest values. The SRAMs use their view without timing checks and are timed at their pins from the SDF.

The timing checks' notifiers are held at rest. A flip-flop whose data changes inside its setup window then takes the old or the new value by the arrival times, which is what the run asks of each register. With notifiers active such a register goes to X, whether or not the capture was split. The second stage of every aligned copy also sees the first stage's clear inside its window by design, and an X there would spread through the copy into every register that it clears and hide the result. Every violation is still written to ``timing_checks.txt`` beside each simulation and counted in the check's output, but not judged. Most of them are on registers that the reset which moved their data holds cleared at the same time (the egress packer's ``egr_data`` after each core reset, for example). Metastability is not modelled, so a late resolution of a synchronizer stage is covered by the stage count and not by this run.

Sweep
~~~~~

``scripts/reset_split`` runs ``scripts/reset_split_tb.sv`` in two scenes. Each step stops both clocks, asserts both resets, starts the clocks again at the same phase (the rising edges of ``ing_clk`` a third of its period behind those of ``clk``) and releases both resets, so that every step repeats the same waveforms up to the swept edge. A first step without the swept edge finds the reference edge. The swept pin then falls at an offset from that edge at the clock port, from -5.0 ns to +3.0 ns in steps of 20 ps, 401 steps a scene. About 8 core or ingress cycles later the bench reads the registers below from the netlist's flip-flops, which the check finds by their flattened names.

========= ============= ======================================== ===================================================
Scene     Swept pin     Reference edge                           Consistent outcomes
========= ============= ======================================== ===================================================
samples   ``ing_rst_n`` ``clk`` edge at which the parser takes   both ``buffer_state`` entries free, ``packet_state``
                        a SAMPLES header with a buffer free      at the header and ``packet_open`` and
                                                                 ``packet_open_block`` low, with ``dropped_blocks``
                                                                 0 (header not taken) or 1 (taken and released)
discard   ``rst_n``     ``ing_clk`` edge at which the ingress    ``discard_gray`` the Gray code of
                        side's discard takes the last beat of a  ``discard_count``, and either ``discarding`` and
                        packet that a core reset cut from the    ``packet_open`` high with the count unchanged or
                        pin register, one edge after the pins    both low with the count one higher
========= ============= ======================================== ===================================================

In the discard scene a packet is cut by a core reset once before the swept one, as the interface document's section Resets describes the discard, so that the swept capture changes two bits of ``discard_count``. Any other outcome is a split and fails the check, and so does an unknown value, a step without its line, an SDF row that finds no cell, or a first step that does not show the capture. Each scene runs as two simulations, and the four run at once with one thread each.

``make reset-split-bad`` moves input A0 of both aligned copies' bypass multiplexers from the third stage to the first, which the pin clears at once, in a copy of the netlist. Each copy then asserts at any point of its clock's cycle, as in release 1.6, and the target passes only when the check fails with a split in both scenes.

Results
~~~~~~~

The layout of release 1.6 has DEF MD5 a863109d9e9e234ba1852d1b4c3882dc, and that of the current RTL (commit 6199794) DEF MD5 188d8855b1e6cfb6183371738055c390. Offsets are from the reference edge at the port.

=============== ======= ================== ===== ===================================================================
Layout          Scene   Offsets (ps)       Steps Outcome
=============== ======= ================== ===== ===================================================================
release 1.6     samples -5000 to -3380        82 header not taken
release 1.6     samples -3360 to -1340       102 split: ``buffer_state`` of buffer 0 left filling with
                                                 ``packet_open`` and ``packet_open_block`` low, so the buffer is
                                                 never released
release 1.6     samples -1320 to +3000       217 header taken, buffer released as a dropped block
release 1.6     discard -5000 to -1900       156 split: the pins' ``packet_open`` took the last beat, the discard
                                                 lost it and stays on for the next packet
release 1.6     discard -1880 to -1800         5 split: ``discard_count`` 0 beside ``discard_gray`` 0001
release 1.6     discard -1780 to -1560        12 split: ``discard_count`` 2 beside ``discard_gray`` 0001
release 1.6     discard -1540 to +3000       228 discard ended and counted
current         samples -5000 to +3000       401 header taken, buffer released as a dropped block
current         discard -5000 to +3000       401 discard ended and counted
current, bypass samples -2560 to -1640        47 split, as in release 1.6
current, bypass discard -2480 to -1860        32 split: count and Gray code apart, or the discard left on with the
                                                 count stepped
=============== ======= ================== ===== ===================================================================

The samples split of release 1.6 spans 2 ns because the fall of ``beat_valid`` reaches the data input of ``packet_open`` about 1.1 ns later and that of ``buffer_state`` about 2.8 ns later. A coarser sweep from -21 ns to +3 ns in steps of 100 ps found splits in the same places on release 1.6, with the discard split from -17.8 ns on, where the pins take the last beat. On the current layout it found none. There the header is not taken up to -14.3 ns, where the aligned copy asserts after the ``clk`` edge before the one that takes it, and the discard stays open up to -18.0 ns, where the reset comes before the pins take the last beat. The layout rebuilt from commit 7a1e036, in which ``reset_sync`` names its stages anew (DEF MD5 85799468ef4f0cc09527d7d7017c7123), gave the same rows for the current layout and for its bypass.

``make reset-split`` took 51 s, of which about 8 s wrote the netlist and SDF with four threads and 40 s ran the four simulations. ``make reset-split-bad`` took 39 s with the SDF already written, and the sweep of release 1.6's layout 36 s. On the rebuilt layout, with other runs sharing the machine, the two targets took 80 s and 65 s. The run covers one corner, the largest delays of the slow corner, and one phase of the two clocks.

``make reset-split-eco`` and ``make reset-split-eco-bad`` run the same sweep and bad input on the second revision's routed database, with ``clk`` at its period of 7.233 ns (``scripts/reset_split --core-ps``, which fails on a period that is not positive). On release 1.8's second revisions (run 94, in the run record of release 1.8) neither scene split a capture in any of its 401 steps, at 8 or 12 lanes, and the bypassed copies split 56 and 23 steps on the base and 64 and 18 on the derivative, the counts of the first revisions. The discard scene counted 11,271 timing-check violations on the base's second revision and 8,287 on the derivative's, against 3,585 and 4,558 on the first revisions, almost all on the egress packer's registers, which the core reset holds cleared; they are counted and not judged, as above. ``make signoff`` runs both targets after release 1.8; release 1.8's own run swept the first revisions alone, and release 1.9's run (run 96) swept all four routed databases with the same counts of split steps and of timing-check violations as runs 88 and 94.
