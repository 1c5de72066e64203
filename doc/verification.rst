Verification
============

The top-level testbench drives ``vetchling`` only through its ports and checks every egress beat against a reference model. The model is written from the specification alone and computes each block bit for bit as the specification's section Function states it, so a SYMBOLS or RESIDUAL beat either matches exactly or fails the run. The bench stands in for the host on ingress and for the rake receiver on egress, and it keeps the host-visible state (mask, weights, record pointers, finger table and counters) next to the model.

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
``tb/vetchling_tb.sv``       top ``vetchling_tb``: clocks, the design as ``dut``, watchdog
============================ ==========================================================================

The bench parameter ``LANES`` must equal the design's, because the workload run loads the design with the full load of that lane count (3 high-rate and 20 voice users of four fingers from 12 lanes up, 3 and 18 below). The core clock period comes from ``+period_ns`` and the ingress clock runs at 16.276 ns. Stimulus comes from seeds alone, so no file under ``tests/cases`` is needed. A run prints ``BENCH PASS`` as its last line only when every check passed. It prints ``BENCH FAIL`` and raises ``$error`` otherwise, and a watchdog ends any run at 3 ms of simulated time.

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
                           edge at which ``ing_ready`` is high
sanity                     soft-symbol signs against the transmitted data and residual power, on top of the exact
                           comparison, where noise and load allow it
========================== ======================================================================================

The model decides which packets a block sampled from the times at the ports. A block starts no earlier than the sixth egress beat before the previous block's last SYMBOLS beat and no earlier than its own last sample beat. It starts no later than 0.5 us after the later of the previous SYMBOLS packet being taken and its own samples plus 1.5 us of ingress latency. A packet counts for a block when it precedes the block's SAMPLES packet or its last beat was taken 1.5 us before the earliest start, and for a later block when its first beat came after the latest start. A packet in between fails the run as a fault of the test, unless it changes nothing. The tests send configuration packets clear of these windows.

Runs
----

=============================== ===========================================================================================
Run                             What it covers
=============================== ===========================================================================================
``+test=traffic +seed=1``       two high-rate and ten voice users of one to four fingers (3, 4, 4, 4, 2 and more), SF 64,
                                128 and 256 with spreading factor code 0, block numbers wrapping at 65535, a high-rate
                                user enabled between blocks (O5), a user away for one block, new weights through a spare
                                slot without losing a block (R4), and ingress idle cycles
``+test=traffic +seed=2``       the same with random finger counts, delays, weights and stage weights
``+test=workload +seed=1``      full load of the lane count with blocks back to back, printing the largest cycle count as
                                ``FIGURE block_cycles`` and failing above 8,192 (O4)
``+test=edges +seed=1``         one voice user at mu_1 = 64 and mu_2 = 128 (O1), SF 256 and SF 64 users near 63 chips over
                                four blocks (O2, O3), SF 8 with every finger at 63 chips and all 32 symbols decided with
                                signal (R1), and fingers at 0 and 1 half-chip whose residual power with h = 128 is under a
                                quarter of that with h = 0 (R3)
``+test=stalls +seed=1``        random ``egr_ready`` at 50% (E5), a receiver that raises ``egr_ready`` only after it sees
                                ``egr_valid`` (R2), and ready at 25% with one voice user (E1)
``+test=stalls +seed=2``        the same with another scene
``+test=config +seed=1``        mid-block SELECT to a spare slot, refused TABLE packets to slots in use by the mask and by
                                the running block, the left slot a spare after the block, two users on one slot, mask and
                                weights mid-block, disable, write and enable mid-block (E3), malformed packets of every
                                kind, a gap in block numbers, 300 dropped packets saturating the STATUS field
``+test=overflow +seed=1``      SAMPLES packets faster than blocks, with egress held and then free, drop counts, and the
                                carry after a dropped block (R5)
``+test=core_reset +seed=1``    core reset alone with a block running, RESIDUAL on egress and SAMPLES half sent, the rest
                                of that packet discarded and counted, blocks passing through until users are enabled,
                                reset between packets with a header held through it, reset with egress stalled
                                mid-packet, and the carry after a reset (E2, E4, R5)
``+test=ingress_reset +seed=1`` ingress reset alone mid-SAMPLES with a block running and the next header held through it,
                                with egress held mid-RESIDUAL and the offered beat kept (R6), mid-TABLE to a spare slot,
                                and between packets with a header held through it (E4)
``+test=saturation +seed=1``    estimates, carry words and both sides of the stage 2 add-back beyond 16 bits, q' and x at
                                their limits with mu up to 255 and weights near 127, and a residual held at its 12-bit
                                limits, from users at the largest gain behind strong and weak signals
``+test=lanes +seed=1``         users 21 and 22, a high-rate user of two fingers that leaves lanes spare, a full group with
                                every finger at 63 chips, and SF 256 users that complete their symbols at a pass end
                                behind six SF 64 users
=============================== ===========================================================================================

In the sign-off bench check at 8 lanes the twelve runs took 12.0 s of simulation together in Verilator on commit e8b2316, and the workload run measured ``bench_block_cycles`` at 7,752 against the limit of 8,192.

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
blocks waiting at an ingress reset          kept, and the runs reset the ingress domain with no block waiting
packets in the FIFO at a reset              lost without a count, and the runs reset with the host idle, or mid-packet after
                                            the parser has taken the header
the final RESIDUAL packet                   sent without waiting for a next block
=========================================== ================================================================================

Not checked by the bench
------------------------

The bench sees the ports alone. The order of decision-buffer reads and writes (O3) and the high-rate subtract turnaround of at most 12 cycles (B4) are left to the assertions in the stage scheduler. Gate simulation from random and all-ones starts (O5, E2) is run by sign-off on the netlists. The dropped-block counter is not driven to saturation, which would take 256 SAMPLES packets.

The despread value y' = sat_16(y >> s) cannot reach its limits. The two chips of a pair share c2e, so only one of them can add 4,096 and a pair adds at most 8,191 in either direction, which keeps y >> s within 32,764 of zero at every spreading factor.

Equivalence
-----------

The flow's equivalence check proves the stitched netlist equal to the RTL with ``scan_en`` at 0, with registers
free to pair as the proof needs and an unknown of the RTL allowed to take either value. Sign-off's equiv check proves
the final netlist equal to the synthesized one. Sign-off's rtl check pairs registers by name, and synthesis renames
or recodes the registers of the combiner, the egress packer, the scheduler, the parser and the lanes' clear
registers, so these are listed under ``[[retimed]]``. What they feed then rests on 20,000 random cycles, in which
5,867 of the registers behind them never changed (run 12), so that check alone shows little there and the two
proofs carry the comparison.

Known mutation survivors
------------------------

The sign-off mutation check on the RTL of commit e8b2316 catches 28 of 30 mutants in the whole draw and 19 of 20 in control logic, and leaves three alive. None of them changes an output that the interface fixes, so no test at the ports can catch them.

=================================================== ===================================================================
Mutant                                              Why the ports cannot show it
=================================================== ===================================================================
upper bound of one user held true in the first      A load starts at an enabled user inside its own range (the
lookup of the table loader (``stage_scheduler``)    high-rate user or the group's first user), so the bound of a later
                                                    user never decides that lookup.
``regen_request_enable`` raised at chip 202 of a    The regenerator lanes hold their first symbols long before the
high-rate despread pass instead of chip 200         pass's last chip, so the subtract pass starts in the same cycle.
(``stage_scheduler``)
first stage of the core-side ingress reset          The core side of the FIFO leaves an ingress reset one core cycle
synchronizer stuck at 1 (``reset_sync``)            earlier, while the FIFO is empty and its ingress side is still in
                                                    reset. At most this moves the rise of ``ing_ready``, whose time the
                                                    interface leaves open.
=================================================== ===================================================================
