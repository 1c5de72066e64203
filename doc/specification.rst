Vetchling-MUD specification
===========================

Vetchling-MUD is the uplink interference canceller of one 5 MHz carrier in a small-cell NodeB receiver, and the receiver carries two of them. It takes blocks of 256 chips from two antennas at two samples per chip. In each block it cancels up to 3 high-rate users (SF 8) one after another, and then up to 20 voice users (SF 64, 128 or 256) in two partial parallel stages that share one summed regeneration. Every user has up to four fingers. The block returns every user's soft symbols and the final residual of every block. Channel weights, finger delays, code states and stage weights come from configuration packets, since channel estimation and finger search are done elsewhere.

The block is one flat level, ``vetchling``, in IHP SG13G2. Its core clock is 132.48 MHz, 34.5 times the chip rate, so a block lasts 8,832 core cycles. A later stepping runs the same routed design at 138.24 MHz after timing ECO rounds. A derivative, ``vetchling_lanes12``, holds the same block built with 12 lanes, so that one block carries the full voice load (section Derivative at 12 lanes). The ports, packet formats and host-visible state are in the interface document. This document gives the function, the schedule and the physical plan.

Codes
-----

Every user has an uplink short scrambling code (3GPP TS 25.213, Spreading and modulation (FDD), section 4.3.2.3) and an OVSF channelisation code (section 4.3.1.1). Uplink frame timing puts every user's symbols on the 256-chip block grid, so a finger's chips are shifted only by its delay.

The scrambling code is built from a quaternary sequence a and binary sequences b and d, each of eight stages:

.. code-block:: none

   a(i) = 3a(i-3) + a(i-5) + 3a(i-6) + 2a(i-7) + 3a(i-8)   mod 4
   b(i) = b(i-1) + b(i-3) + b(i-7) + b(i-8)                mod 2
   d(i) = d(i-1) + d(i-3) + d(i-4) + d(i-8)                mod 2
   z(i) = a(i) + 2b(i) + 2d(i)                             mod 4

z is mapped to c1 and c2 as 0 to (+1, +1), 1 to (-1, +1), 2 to (-1, -1) and 3 to (+1, -1). The code has a period of 256 chips. The generator steps once a chip, except from code phase 255 to code phase 0, where it holds, because the sequences repeat after 255 steps and z(255) equals z(0).

For code phase t the complex scrambling chip is S(t) = c1(t) (1 + j (-1)^t c2(2 floor(t/2))), so that S_I = c1(t) and S_Q = c1(t) (-1)^t c2e, where c2e is c2 of the even phase at or before t. The OVSF chip of code number k at spreading factor SF = 2^L is o(t) = (-1)^popcount((t mod SF) & rev_L(k)), where rev_L reverses the low L bits of k.

A finger of delay m chips is at code phase t = (n - m) mod 256 at chip n of a block. Its table entry holds the generator state at chip 0, t0 = (256 - m) mod 256, and the bit c2e that goes with it, so no lane has to step its generator to a phase.

Block convention
----------------

Chip n of finger f belongs to transmitted chip t = n - m_f. Chips n >= m_f carry the current block's symbols, symbol k holding the chips with floor(t/SF) = k. Chips n < m_f carry the previous block's symbols, at t = 256 - m_f + n. Each symbol's chips of the current block are integrated in that block.

For user u, let M_u be the largest delay in chips over its enabled fingers. Symbol k of the block crosses the block edge when SF k + SF - 1 + M_u >= 256. A crossing symbol is integrated over two blocks. The part in the first block is stored as a partial estimate (a carry word), and the part in the second block's chips 0 to m-1 is added to it there. The symbol is decided and sent in the block where it is completed. In the first block, the chips of a crossing symbol are regenerated from its partial estimate, so they are cancelled only in proportion to the part already received. A symbol that does not cross is decided in its own block.

A carry word is valid in block N+1 when user u was enabled in the block processed just before it, with the same record pointer, that block's number was N+1's minus one (mod 65536), no TABLE write went to that record slot after that block's start, and no core reset came between them. Otherwise it counts as zero. So a dropped block, a gap in the block numbers, a SELECT to another slot, a TABLE write to the user's slot, an enable or a reset start the user's crossing symbols afresh.

Function
--------

The function is given here as arithmetic on whole numbers, and the reference model computes it the same way. Every shift is arithmetic and rounds toward minus infinity. sat_w() clips to the range of a w-bit two's complement number, and wrap_16() keeps the low 16 bits. Products of complex numbers are written out, each component separately. The sampled mask, weights and record pointers of the block are used throughout.

Despreading. For finger f, antenna a, the sample r is the phase p_f half of the word of chip n. Each chip adds to the finger's sum for its symbol:

.. code-block:: none

   y_I += o(t) (r_I S_I + r_Q S_Q)
   y_Q += o(t) (r_Q S_I - r_I S_Q)

The sums are taken separately for the chips of each symbol in each block (a piece). They fit in 22 bits.

Finger estimate. For each piece, with s = 0, 3, 4, 5 for SF 8, 64, 128, 256:

.. code-block:: none

   y'   = sat_16(y >> s)                                          each antenna
   v_I  = w0_I y'0_I + w0_Q y'0_Q + w1_I y'1_I + w1_Q y'1_Q
   v_Q  = w0_I y'0_Q - w0_Q y'0_I + w1_I y'1_Q - w1_Q y'1_I
   c    = (v g) >> 24                                             each component

User estimate. For symbol k of user u, the pieces of all enabled fingers in the block are summed. A symbol that does not cross gives e = sat_16(sum of c). A crossing symbol gives the carry word P = sat_16(sum of c) in its first block and e = sat_16(P + sum of c) in its second, with P taken as zero when the carry word is not valid.

A high-rate user's soft symbol is e. A voice user's stage 1 estimate is e1 from stage 1's source, and its stage 2 estimate is e2' from pic1, with carry words of its own for each stage. Stage 2 adds back the user's own stage 1 estimate of the same symbol, which pic1 no longer holds:

.. code-block:: none

   e2 = sat_16(e2' + ((mu_1 e1) >> 7))

A voice user's soft symbol is e2.

Regeneration value. For each chip of a finger, the regeneration value q is taken from the symbol that the chip belongs to. For a chip n < m_f it is the completed estimate of the previous block's symbol. For a chip of a crossing symbol of this block it is the carry word, P for a high-rate user and stage 1, and sat_16(P2 + ((mu_1 P1) >> 7)) for stage 2. Otherwise it is the estimate e (e1 or e2). With mu the pass's stage weight (mu_sic, mu_1, mu_2):

.. code-block:: none

   q'   = sat_16((q mu) >> 7)                                     each component
   x_I  = sat_16((q'_I wa_I - q'_Q wa_Q) >> 6)                    each antenna a
   x_Q  = sat_16((q'_I wa_Q + q'_Q wa_I) >> 6)
   g_I  = wrap_16(o(t) (x_I S_I - x_Q S_Q))
   g_Q  = wrap_16(o(t) (x_I S_Q + x_Q S_I))

Every chip of every enabled finger is regenerated, chips 0 to m-1 included.

Summed regeneration. G_a,p(n) is the sum, wrapped to 16 bits, of g over the fingers of phase p on antenna a. For a high-rate user's subtract pass it holds that user's fingers alone. For parallel stage s it holds every enabled voice user's fingers with stage s values. Because the sum wraps, the order of the fingers and passes does not change it.

Half-chip interpolation. A finger's chips are present in both half-chip samples, so each phase's sum also feeds the other phase. With G read as signed, G_a,p(-1) = G_a,p(256) = 0, and h the interpolation tap:

.. code-block:: none

   F_a,0(n) = G_a,0(n) + ((h (G_a,1(n-1) + G_a,1(n))) >> 8)
   F_a,1(n) = G_a,1(n) + ((h (G_a,0(n) + G_a,0(n+1))) >> 8)

Residual update. Each component of each sample becomes sat_12(src - F). A high-rate user's subtract pass takes its own source. Both parallel updates take the stage 1 source, the buffer that the last high-rate user wrote, so pic1 = stage 1 source - F(stage 1) and pic2 = stage 1 source - F(stage 2). With no voice user enabled, G is zero and pic2 equals the stage 1 source. The final residual is pic2.

Users and groups
----------------

The enabled high-rate users are cancelled in ascending order, each by a despread pass and a subtract pass. The first reads the input buffer and writes the successive buffer, the second reads that and writes the input buffer back (its block is no longer needed), and the third writes the successive buffer. The stage 1 source is the buffer that the last one wrote: the input buffer with none or two high-rate users, and the successive buffer with one or three.

The enabled voice users are taken in ascending order into groups. A group is filled with whole users while the sum of their enabled fingers does not exceed ``LANES``, so a user's estimates are complete when its group's despread pass ends. With four fingers a user, a group holds floor(``LANES``/4) users. A user with no enabled finger takes no lane, and its soft symbols are zero. It joins the group being filled, and its record is read with that group's, but such users form no group alone, so a stage in which no voice user has an enabled finger has the update alone.

Schedule
--------

A block starts when its 512 sample words are in one input buffer, the previous block has ended, and the egress packer has read the previous block's SYMBOLS packet, with up to 9 beats of that block's STATUS and SYMBOLS packets still to be taken. Mask, weights and record pointers are sampled then. Once the other conditions hold, the block's first cycle comes four ``clk`` cycles after the packer has read the last word of the previous SYMBOLS packet, and at most one ``ing_clk`` cycle and seven ``clk`` cycles after the ``ing_clk`` edge that takes the last beat of its SAMPLES packet while the core clock is the faster, which is within ten ``clk`` cycles at the clocks of either revision. A pass streams chips 0 to 255 of its source buffers, one word per antenna per cycle, and every lane loads its finger entry from a shadow register filled from the table during the pass before.

==================================== ============================== =======================
Pass                                 Reads                          Writes
==================================== ============================== =======================
high-rate user despread              its source                     decision buffer
high-rate user subtract              its source, decisions          next successive buffer
stage 1, group g despread            stage 1 source                 decision buffer
same pass, group g-1 regenerated     decisions, sums                regeneration sums
stage 1, last group regenerated      decisions, sums                regeneration sums
same pass, stage 1 update            stage 1 source, new sums       pic1
stage 2, group g despread            pic1                           decision buffer
same pass, group g-1 regenerated     decisions, sums                regeneration sums
stage 2, last group regenerated      decisions, sums                regeneration sums
same pass, stage 2 update            stage 1 source, new sums       pic2
egress readout                       pic2 of the previous block     none
ingress                              none                           the other input buffer
==================================== ============================== =======================

The last group of a stage is regenerated in the pass of the stage's update, which starts a cycle after the regeneration and subtracts the new sums as the read-add-write forms them. A stage with no voice user enabled has the update alone, which subtracts zero. The first regeneration pass of each stage writes the tree's output without reading the sums, so the sums never need clearing. A pass that reads a buffer that the previous pass wrote waits until those writes have drained. The pass of the stage 2 update waits at its start until egress has read the previous block's pic2.

A high-rate user's subtract pass starts at most 12 cycles after the last residual read of its despread pass. Its first chips need only the estimates of the previous block's symbols, completed early in the despread pass, so the turnaround does not wait for the combiner to finish. An assertion in the stage scheduler checks the bound in every simulation.

Cycle budget
~~~~~~~~~~~~

A high-rate user takes two passes, its despread pass and its subtract pass. A stage of G voice groups takes G + 1 passes: the despread pass of each group, in which the group before it is regenerated, and the pass of the update, in which the last group is regenerated. Every pass streams 256 chips, and fill and drain, table loads, the combiner's flush and egress waits come on top. A full load, given for each lane count in the table, may take 8,192 cycles from a block's start to its last residual write, inside the 8,832 of a block.

======== ============================= ================== ====================== ===============
LANES    Users of four fingers a group Full load          Voice groups a stage   Passes
======== ============================= ================== ====================== ===============
8 to 11  2                             3 + 18 voice users 9                      6 + 2 x 10 = 26
12 to 14 3                             3 + 20 voice users 7                      6 + 2 x 8 = 22
======== ============================= ================== ====================== ===============

At 8 to 11 lanes, 20 voice users need 10 groups a stage and 28 passes. A block of the full load, with its 26 passes, took up to 7,752 cycles at 8 lanes (verification document, section Runs), about 298 a pass, which leaves no room for two more passes within 8,192 cycles.

The cycle count of the STATUS packet is 1 in the block's first cycle and ends with the last residual write of the stage 2 update. Its parts follow from the schedule:

================================================ ======================================================================
Part                                             Cycles
================================================ ======================================================================
high-rate users, H of them                       14 for the first table load, 13 when that user has no enabled finger,
                                                 then 524 a user: despread pass 256, subtract pass 267 and 1 to
                                                 change over, the next record loading during the subtract pass
census and first group's load, no high-rate user 8 + 16 U_1 for the U_1 users of the first group, 3 with no user
stage without voice users                        one update pass of 268, of which the stage 2 update counts 264
stage of G voice groups                          1 to start, G despread passes of 264 and a last pass of 268 (stage 2
                                                 counts 264)
before the pass of each later group g            the combiner's drain, then 8 U_g + 3 for the group's records
before the last pass of a stage                  the wait for the regenerator lanes' first decisions of the last group
stage 2 update                                   also waits until egress has read the previous block's final residual
================================================ ======================================================================

With A = 14 + 524 H when high-rate users are enabled (13 + 524 H when the first has no enabled finger), and A = 8 + 16 U_1 otherwise, a block without voice users takes exactly A + 534 cycles (537 with no user enabled), unless egress still holds the previous block's final residual. A block of G voice groups, with U_g users in group g, takes at least A + 536 + 528 G + 2 (8 U_2 + 3 + ... + 8 U_G + 3) cycles. The drains and the decision waits depend on spreading factors, delays and the lanes whose pieces end near chip 255, so no closed form is given for them, and the full load is bounded by the 8,192 cycles above.

Decision buffer
~~~~~~~~~~~~~~~

============= ======================================================
Words         Contents
============= ======================================================
0 to 95       high-rate user u: symbols at 32u
96 to 175     voice user u: symbols at 96 + 4(u-3), e1 then e2 in place
176 to 199    high-rate user u: carry words at 176 + 8u, by k mod 8
200 to 219    voice user u: stage 1 carry word at 200 + (u-3)
220 to 239    voice user u: stage 2 carry word at 220 + (u-3)
============= ======================================================

Errors, resets and back-pressure
--------------------------------

Blocks are never stalled part way through a pass. When egress back-pressure delays a block's start, the block may overrun its 8,832 cycles, and when no input buffer is free for an arriving block the parser drops it and counts it. A TABLE packet to a record slot in use is refused and counted. To change a user, the host writes a spare slot and selects it (interface, section Record slots and the table).

A core reset alone empties the FIFO on both sides, resets the parser and every core unit, and sets the mask to zero, so blocks pass through uncancelled until the host enables users. An ingress reset alone empties the FIFO on both sides and resets the parser's packet state. The block that is running and the egress packets go on. A SAMPLES packet cut by an ingress reset is dropped and counted as a dropped block, and the rest of any packet cut by a core reset is dropped at the pins and counted as a dropped packet.

Units
-----

============================ ========== ==========================================================================
Unit (module)                Domain     Function
============================ ========== ==========================================================================
ingress FIFO                 both       16 entries of 49 bits, Gray pointers through synchronizers,
(``ingress_fifo``)                      framing flag at the pins
packet parser                clk        headers, sample words into the free input buffer, table write queue,
(``packet_parser``)                     mask, weights and record pointers, counters
stage scheduler              clk        pass sequence, groups, arbitration of every memory port, carry-valid bits
(``stage_scheduler``)
residual fan-out             clk        source select per antenna and broadcast to the correlator lanes
(``residual_fanout``)
correlator lane              clk        one finger on both antennas: code generator, phase select, despreading
(``correlator_lane``)
code generator               clk        scrambling and OVSF chips from the finger's chip-0 state
(``code_generator``)
combiner (``combiner``)      clk        finger and user estimates, carry words, stage 2 add-back
regenerator lane             clk        one finger on both antennas: weighted value once a symbol, spread once a chip
(``regenerator_lane``)
regeneration tree            clk        adder trees per antenna and phase, read-add-write of the regeneration sums
(``regeneration_tree``)
residual update              clk        half-chip interpolation, subtraction and saturation
(``residual_update``)
egress packer                clk        STATUS, SYMBOLS and RESIDUAL packets, skid buffer, output register
(``egress_packer``)
============================ ========== ==========================================================================

``LANES`` (range 8 to 14) sets both the correlator and the regenerator lane count. The block is built with 8, the default of the RTL, and the derivative of section Derivative at 12 lanes with 12. A lane pair holds about 3,300 logic cells, so the lanes move the area but make up only a third of it (section Size). SRAMs, clock gates, synchronizers and reset synchronizers stand behind the wrappers ``sram_1p_256x48``, ``sram_2p_256x32``, ``sram_1p_256x64``, ``sram_1p_256x32``, ``clock_gate``, ``sync_cell`` and ``reset_sync``.

Memories
--------

========================================== ================================ ===== ==========================================
Instances                                  Macro                            Count Contents
========================================== ================================ ===== ==========================================
``u_residual_a{0,1}_in{0,1}``              RM_IHPSG13_1P_256x48_c2_bm_bist  4     input pair per antenna, one chip a word
``u_residual_a{0,1}_sic``                  RM_IHPSG13_1P_256x48_c2_bm_bist  2     successive tier
``u_residual_a{0,1}_pic{1,2}``             RM_IHPSG13_1P_256x48_c2_bm_bist  4     after each parallel stage
``u_regeneration_a{0,1}_p{0,1}``           RM_IHPSG13_2P_256x32_c2_bm_bist  4     summed regeneration per antenna and phase
``u_finger_table``                         RM_IHPSG13_1P_256x64_c2_bm_bist  1     32 record slots of 8 words
``u_decision_buffer``                      RM_IHPSG13_1P_256x32_c2_bm_bist  1     estimates and carry words
========================================== ================================ ===== ==========================================

Each wrapper holds its macro's port registers (address, enables, write data) and the capture register of its read data, so that both are placed at the macro's pins. A read presented at a wrapper in cycle c is loaded into the port register at the end of that cycle, read by the macro at the next edge, captured at the edge after, and seen in cycle c+3. The read data is zero in every other cycle, which suits the OR select of the residual fan-out. Every ``*_DLY`` pin is tied to 1 and the BIST inputs to their inactive values. Chip and write enables are held off while ``scan_en`` is 1.

At the slow corner a read takes about 5.3 ns from the macro's clock, or 5.6 ns with the 5% derate. With the capture register at the pins, that leaves about 1.5 ns at 7.548 ns and 1.2 ns at 7.233 ns after uncertainty and setup. The inputs have over 5 ns of spare setup but need long hold times, 1.04 to 1.25 ns on ``*_DIN`` and about 0.85 ns on ``*_ADDR`` at the slow corner, and about 0.4 ns at the fast corner. The macros' clock pins are therefore taken from the tree 0.2 to 0.25 ns ahead of the registers, and one delay cell (``sg13g2_dlygate4sd3_1``) is budgeted on each data and address pin, about 900 in all, placed in the cell band in front of the macro.

Designed paths
--------------

1. Every SRAM output goes to a capture register at the macro. The per-antenna source select is an OR of the capture registers, whose unselected copies hold zero, followed by a register at the centre of the antenna's buffers and one register for each group of three or four lanes.
2. The scheduler decides grants one cycle ahead, and each macro has its own port register, so no path runs from the arbitration logic to a macro pin in one cycle.
3. The regeneration trees are registered after every two adder levels, and the read-add-write of the regeneration sums adds in its own cycle after the read capture.
4. The combiner's multipliers have two pipeline stages and are shared in time across lanes.
5. Ingress inputs and egress outputs are registered at the pins. ``egr_ready`` and ``egr_valid`` form the output register's load enable in one gate (about 3.8 ns of budget at 138.24 MHz), and a registered copy of ``egr_ready`` drives the packer behind the skid buffer, so no beat is lost or repeated.

The RTL is pipelined for 7.233 ns, the period of the second revision, so that revision can be reached by ECO.

Clocks and modes
----------------

=========== ================= ===================== ===========================================
Clock       Frequency         Source                Notes
=========== ================= ===================== ===========================================
``clk``     132.48 MHz        chip clock generator  enters at the south-west corner
``ing_clk`` 61.44 MHz         front end             asynchronous to ``clk``, west edge
=========== ================= ===================== ===========================================

Two modes are signed off. In ``func`` the clocks run at their own rates with ``scan_en`` and ``test_mode`` at 0. In ``shift`` both clocks run at 25 MHz (40 ns) with ``scan_en`` and ``test_mode`` at 1. Both resets are held inactive through shift, since the test procedure changes them only with the clocks stopped, so the shift mode times no path from a reset pin. Timing is checked at the slow corner (1.08 V, 125 C) with 5% OCV for setup and at the slow and fast corners for hold, with a setup uncertainty of 3% of the period and a hold uncertainty of 50 ps.

The only crossings are the ingress FIFO's Gray pointers, its discarded-packet count, and the two resets. The write pointer and the count enter ``clk`` through three stages, the read pointer enters ``ing_clk`` through two. Each crossing is bounded by a maximum delay of 7.0 ns, under the faster core period of either revision.

Each reset pin clears its own domain at once and is released there through two stages. In the other domain the pin clears only the first of three stages, even with that clock stopped, so the copy there asserts and releases just after that clock's edges, and no register that survives one reset sees the other reset's clear between two of its edges. Three parts take the other reset at once as well, because they must act while its clock is stopped or before its copy arrives: ``ing_ready``, which is low while either pin is low; the FIFO's write pointer, which the core reset clears at once as it clears the read side, so that a read side released after a short core reset, before the ``ing_clk`` copy has reached the write side, reads a pointer of zero and never the pointer from before the reset; and the read side's out-of-reset flag, which holds ``ing_ready`` low until the read side has been through an ingress reset. The write pointer feeds no register that survives a core reset. The write pointer and the discarded-packet count are cleared by the ingress reset at once, and their third stage in ``clk`` lets the change reach the read side no sooner than the ``clk`` copy of that reset, which clears the read side.

Port budgets
~~~~~~~~~~~~

================================= =========== ==================================================
Ports                             Clock       Budget outside the block
================================= =========== ==================================================
``ing_valid``, ``ing_last``,      ing_clk     input delay 7.3 ns
``ing_data``
``ing_ready``                     ing_clk     output delay 6.5 ns
``egr_valid``, ``egr_last``,      clk         output delay 50% of the period (3.774 ns)
``egr_data``
``egr_ready``                     clk         input delay 45% of the period (3.397 ns)
every port in ``shift``           both        25% of the period (10 ns)
================================= =========== ==================================================

Budgets count from the mean clock arrival at the block's registers. Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. The core clock's insertion delay is at most 3.0 ns, matched to the rake receiver on the same root, with a skew of at most 0.6 ns over every sink.

Test
----

Scan is full scan with clock gating. Flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after the first global placement and the spare islands (section Spare cells) into 16 chains, each in one clock domain and none ending on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` of two kinds, which ``test_mode`` treats differently:

- The RTL's own 74 gates (``clock_gate``) take ``scan_en`` OR ``test_mode`` on their test enable. With ``test_mode`` at 1 they stay open in capture as in shift, as the RTL says.
- The 363 gates that synthesis adds in place of a register's hold multiplexer take ``scan_en`` alone. Shift opens them. In capture (``test_mode`` at 1, ``scan_en`` at 0) each follows its enable, so the register loads or holds as the RTL's multiplexer makes it, and the enable's logic is tested. Every such enable comes from scan flip-flops and ports only (``make gate-enables``): no SRAM output, latch or register outside the chains reaches one, so none is unknown in capture.

SRAM enables are held off while ``scan_en`` is 1. In ``test_mode`` the asynchronous resets follow the reset pins directly. Each reset synchronizer's bypass is a multiplexer cell (``sg13g2_mux2_1``) that ``reset_sync`` instantiates, with ``test_mode`` on its select, so that in ``func`` the case analysis on ``test_mode`` cuts each reset pin from its reset tree and the pin reaches the registers only through the synchronizer's stages. A multiplexer written as logic before the clears is built by synthesis as hazard-free gates, whose consensus term keeps the reset pin beside the last stage in every mode.

Size
----

The block is planned at 81,000 cells. Synthesis of the RTL of commit dd18ad3 at ``LANES`` = 8, the netlist of runs 33 and 37, gives 80,337 cells: 76,703 logic cells, 3,600 buffers, 18 tie cells and the 16 SRAM macros. Logic cells include the 14,798 registers and 439 clock gates, the RTL's 74 and the 365 that synthesis adds. Sign-off records the 80,321 standard cells, the macros aside, as the synthesized size, and its size check compares the 76,703 logic cells with the plan (run 37). The netlist of the present RTL (commit 7a1e036), from which the layouts of commit 5b4a3db are built, has 80,915 cells, 14,840 of them registers, and sign-off counts 80,899 standard cells and 77,170 logic cells in it (run 73).

The table splits that netlist by unit, as ``make size-report`` writes it. Synthesis flattens the design, so a cell that keeps its RTL name, as every register, every RTL clock gate and every macro does, is counted in its unit by its instance path. Every other cell, synthesis's clock gates included, goes with the unit that reads most of its output. The rows add up to the synthesized totals exactly.

============================ ========= =========== ======= ======
Unit                         Registers Logic cells Buffers Cells
============================ ========= =========== ======= ======
combiner                         2,443      18,725     936 19,661
correlator lanes (8)             3,072      14,256     588 14,844
regenerator lanes (8)            2,592      12,179     502 12,681
regeneration tree                  512       6,238      19  6,257
residual fan-out                   291         387       0    387
residual update                    936       8,229     110  8,339
stage scheduler                    715       2,733      52  2,785
packet parser                      828       3,355     389  3,744
ingress FIFO                       922       3,380     467  3,847
egress packer                      846       3,027     282  3,309
SRAM wrappers (16)               1,603       3,993     254  4,247
reset and clock cells               38         201       1    202
tie cells                                                       18
SRAM macros                                                     16
total                           14,798      76,703   3,600 80,337
============================ ========= =========== ======= ======

The regenerator lanes include the four control registers that each lane has at the top level. The reset and clock cells are the four reset synchronizers, the ingress FIFO's pointer and count synchronizers, and the RTL's 74 clock gates with the gates that form their test enables. Of the tie cells, 16 hold ``scan_out`` low until the chains are stitched, and two drive the macros' tied pins and the reset pins of registers without a reset. Apart from one buffer on ``scan_en``, the port buffers are added by the layout, not by synthesis. A second synthesis that keeps every module's border, which ``make size-report`` runs, gives 85,787 cells and the same registers in every unit. It gates no clocks, so its combiner, scheduler and egress packer keep their hold multiplexers and have 14 to 32% more logic cells than the table gives. Its lanes, tree, fan-out, update, parser and FIFO lie within 1.7% of the table, and its SRAM wrappers and reset and clock cells 19% below it, because 1,191 of its cells, half of them inverters at the module borders, stay at the top level.

The count follows from the arithmetic of section Function. A correlator lane keeps two copies of the 22-bit despread sums of I and Q for both antennas, one integrating and one dumped (176 registers), besides its despread terms, its finger's weights, gain and user fields and a code generator (384 registers and 1,782 logic cells a lane). A regenerator lane holds the 16-bit x_I and x_Q of both antennas for the current and the next symbol, spreads them with 16-bit adders and holds its two 32-bit outputs (324 registers and about 1,522 logic cells a lane). The combiner, a quarter of the logic cells, serves every lane with eight 16 x 8 multipliers, used in turn for y' w and q' wa, the 26-bit weighted sums, the product v g as two 26 x 8 products for each component, the stage weight products, and an 88-bit selector over the lanes' dump sums. It also keeps 768 bits of sums and queues in flip-flops: the 20-bit sums of each slot (320), the record sums (160) and a queue of eight 36-bit regeneration values (288). The regeneration tree adds the 16-bit I and Q values of eight lanes for two antennas and two phases in 56 adders, with 8 more for the read-add-write. The residual update forms the half-chip interpolation with eight 17 x 8 products and saturates eight 12-bit differences.

Most registers of the edge units are storage: the ingress FIFO's 16 entries of 49 bits (784 registers), the packet parser's table write queue (512) and the egress packer's queue (512). The SRAM wrappers hold the port and capture registers of section Memories. The library has no flip-flop with an enable, so 4,869 registers that hold a value took a feedback multiplexer at release 1.0, most of them in the combiner, the edge units and the scheduler. The lanes, the tree and the update hold theirs mostly behind the RTL's clock gates. Since release 1.1 synthesis gates the clock of 2,662 of the others, four to eight registers behind each of its 365 gates (combiner 1,390, egress packer 784, scheduler 531 and the rest), which takes their multiplexers away and brings the standard cells from 85,138 at release 1.0 to 80,321. The packet parser and the ingress FIFO keep their multiplexers: the parser's reset is the AND of two resets, which synthesis does not take as a reset, and the FIFO's words are read under the crossing bound.

The first estimate of about 33,000 cells, 0.85 mm2 after scan with more than 5,000 registers, took ``LANES`` as the parameter that sets the area, so that the lane count could bring the block to it. It left out the widths above, the 2,576 bits of buffers and queues in flip-flops, the 1,603 registers at the macros, the feedback multiplexers and the pipeline of section Designed paths. The registers alone are nearly three times the estimate's. The combiner, tree and update hold 33,192 logic cells, more than the whole estimate, and all units outside the lanes 50,268, while the lanes hold 26,435. ``LANES`` was set to 8, the lowest count, and no function was cut or added to move the count.

The derivative at 12 lanes (section Derivative at 12 lanes) is planned at 99,000 cells. Its first synthesis, of the RTL of commit 4746e74, gives 98,607 cells, and the first table sets its figures beside the base's. The netlist of the present RTL has 99,918 cells, 18,193 of them registers, and sign-off counts 99,902 standard cells and 95,618 logic cells in it (run 71). The second splits its netlist by unit in the same way (``make TOP=vetchling_lanes12 size-report``), with every instance path under ``u_vetchling``.

=================================== ============== ===============
Figure                              ``LANES`` = 8  ``LANES`` = 12
=================================== ============== ===============
cells                               80,337         98,607
standard cells, macros aside        80,321         98,591
logic cells                         76,703         94,446
registers                           14,798         18,151
clock gates, RTL and synthesis      74 and 365     110 and 392
registers behind synthesis's gates  2,662          2,866
buffers                             3,600          4,127
tie cells                           18             18
SRAM macros                         16             16
planned cells                       81,000         99,000
=================================== ============== ===============

============================ ========= =========== ======= ======
Unit at ``LANES`` = 12       Registers Logic cells Buffers Cells
============================ ========= =========== ======= ======
combiner                         2,727      20,439   1,013 21,452
correlator lanes (12)            4,608      21,488     857 22,345
regenerator lanes (12)           3,888      17,999     755 18,754
regeneration tree                  640       9,147      25  9,172
residual fan-out                   388         484       0    484
residual update                    936       8,282     104  8,386
stage scheduler                    727       2,749      48  2,797
packet parser                      828       3,409     364  3,773
ingress FIFO                       922       3,396     468  3,864
egress packer                      846       3,105     271  3,376
SRAM wrappers (16)               1,603       3,681     222  3,903
reset and clock cells               38         267       0    267
tie cells                                                       18
SRAM macros                                                     16
total                           18,151      94,446   4,127 98,607
============================ ========= =========== ======= ======

Of the 17,743 logic cells that the derivative adds, the four added lane pairs hold 13,052, the regeneration tree 2,909 and the combiner 1,714, and the other units 68 together. A lane pair holds about 3,300 logic cells at both counts. The synthesis that keeps the module borders gives 104,996 cells and 18,150 registers, one register fewer than the table in the stage scheduler (726 against 727), so the report's check of registers by unit fails there.

Floorplan
---------

The outline is a rectangle of about 1.6:1, long side east-west, sized for 52% utilization at the floorplan (standard cells and macros over the core). The macros take 1.236 mm2: ten 596.48 x 118.78 um residual buffers (0.709 mm2), four 702.83 x 136.97 um regeneration sums (0.385 mm2), the 784.48 x 118.78 um finger table (0.093 mm2) and the 416.64 x 118.78 um decision buffer (0.049 mm2). The cells of the netlist of commit f2834ab took 1.611 mm2 once the scan flip-flops were swapped in, so the core is (1.611 + 1.236) / 0.52 = 5.47 mm2, 2959.68 by 1848.42 um, inside a die of 2979.84 by 1871.10 um (``make floorplan`` at commit f2834ab). That outline was fixed at RTL freeze for both revisions: the floorplan stage now takes the core of 2959.68 by 1848.42 um as given, prints the utilization that the netlist gives in it (52.0% for the netlist of commit dd18ad3) and stops if it would exceed 52.5%.

.. code-block:: none

    north +--------------------------------------------------------------------+
          | a0.in0 | a0.in1 | a0.sic |        | decision |                     |  outer row, pins face south
          |  cell band, about 120 um: port and capture registers, hold delays   |
          |                           | a0.pic1 | a0.pic2 |                     |  inner row, pins face south
    west  |  ingress FIFO,    lane band: correlator and regenerator lanes       |
    ing_  |  parser,          combiner, trees  [regen a0.p0][regen a0.p1] egress|  east
          |  finger table     update           [regen a1.p0][regen a1.p1] packer|  egr_
          |                   lane band                                        |
          |                           | a1.pic1 | a1.pic2 |                     |  inner row, pins face north
          |  cell band, about 120 um: port and capture registers, hold delays   |
          |     | a1.in0 | a1.in1 | a1.sic |                                   |  outer row, pins face north
    south +-^-- clk at the south-west corner, rst_n, ing_rst_n, scan ----------+

Every macro has all its signal pins on its lower edge in Metal2 and blocks Metal1 to Metal4. Antenna 0's buffers lie along the north edge and antenna 1's along the south edge, in processing order from west to east, so each antenna's broadcast bus runs along its own half and the lanes sit between them. The input pair is nearest the ingress pins on the west, and pic2 and the decision buffer are nearest the egress pins on the east. The regeneration sums sit at the centre beside the trees and the residual update, in two pairs back to back. The north macro of each pair stands on the next row line, 2.665 um above its partner, because the kit's SRAM holds Metal2 0.03 um inside its edge and NWell on it, and abutted macros break the Metal2 spacing and the NWell separation of the kit's rules. The south rows start about 200 um from the west edge, leaving the south-west corner to the clock entry and the reset and scan pins. Every pin edge faces a cell band of about 120 um or the lane band, never another macro's back, and macros are mirrored for that. Halos keep cells off the macro edges. The rows and bands take about 1,030 um of the core height, which leaves about 820 um for the two lane bands around the regeneration sums.

Signals route on Metal1 to Metal5. TopMetal2 belongs to the chip.

Spare cells
-----------

Both tops carry spare cells, so that a functional fix after the base layers are fixed is a change of metal and via masks only. A fix in this RTL most often needs an inverter, a two-input gate, an AND-OR or OR-AND term, a parity bit, a select or a register, so each island holds, from the kit's standard cells:

====================== ===== ============================================================================
Cell                   Count Connection
====================== ===== ============================================================================
``sg13g2_inv_2``       2     input tied low, output open
``sg13g2_nand2_1``     2     inputs tied low, output open
``sg13g2_nor2_1``      2     inputs tied low, output open
``sg13g2_a21oi_1``     1     inputs tied low, output open
``sg13g2_o21ai_1``     1     inputs tied low, output open
``sg13g2_xor2_1``      1     inputs tied low, output open
``sg13g2_mux2_1``      1     inputs and select tied low, output open
``sg13g2_buf_2``       1     input tied low, output open
``sg13g2_sdfrbpq_1``   2     ``CLK`` on ``clk`` (a free-running branch), ``RESET_B`` on the core reset,
                             ``D`` tied low, ``SCE`` on ``scan_en``, ``SCD`` and ``Q`` on a scan chain
``sg13g2_tielo``       3     each drives at most eight of the island's inputs above
====================== ===== ============================================================================

Cells are named ``spare_<island>_<kind>_<n>`` (``spare_12_nand2_1``, ``spare_12_tie_0``). Every logic input is tied to a tie cell of its own island, so a fix lifts a tie without crossing the die, and the logic cells and ties are ``dont_touch``. The flip-flops are the scan twins that scan insertion uses and are added before scan stitching, the reset tree and the clock tree, free of ``dont_touch``: the tree builder gives each a clock leaf, the reset tree cuts its groups of eight with them counted, and stitching puts them on the chains by location like every other register. A fix then rewires only a spare flip-flop's ``D`` and ``Q``, and a register that it adds already has scan, a clock leaf and a reset leaf. A spare flip-flop with a tied clock would fail the project's scan check, stop the clock report at a register with no clock arrival and leave unclocked register pins in sign-off's timing checks.

The islands are placed by a stage of their own (``flow/spares.tcl``) after the first global placement, by querying where the registers stand once legalized. Control registers are those of the stage scheduler, the packet parser and the egress packer, and the combiner's signals of at most 12 registers (flags, counters, pointers, lane and slot fields, not its products, sums, queues and data words). Islands are first set until every control register lies within 120 um of one, then every register within 270 um, west to east, each at the centroid of the registers beyond reach around the westmost of them; those left to the plan go where control registers lie furthest from one. The 30 um kept in hand covers legalization. Distance is the straight line from a register's centre to the centroid of the island's cells; the plan's reach is 150 um for control registers and 300 um for the others. Islands keep 20 um in x and 8 um in y off the core edge and every macro's halo.

============================================= =================== ===================
Figure (routed first revision)                ``vetchling``       ``vetchling_lanes12``
============================================= =================== ===================
islands                                       69                  81
spare cells (of which flip-flops)             1,104 (138)         1,296 (162)
share of placed instances without fill        1.09%               1.05%
control registers, largest distance           114.4 um            109.6 um
other registers, largest distance             253.8 um            263.9 um
mean distance, control and other registers    54.2 and 114.0 um   50.7 and 117.3 um
============================================= =================== ===================

The figures are those of ``make spare-report`` on the routed layouts of commit 41a17c5 (run 82); the report fails on a layout whose islands, ties, ``dont_touch`` or flip-flop pins differ from this plan, or whose registers lie beyond reach, and is seen to fail with a reach of 20 um (``make spare-report-bad``). The base takes 69 islands, since its netlist needs that many to bring every register within reach less the allowance. With the spares, ``clk`` has 14,103 registers on the base in chains 0 to 14 of 940 to 941 flip-flops, and 17,480 on the derivative in chains of 1,165 to 1,166; chain 15 keeps the 875 registers of ``ing_clk``. The core reset tree has 1,352 loads on the base and 1,460 on the derivative, four levels each. The spare cells' power, almost all of it at the clock pins of the flip-flops, is given by the project's power report (``make power-report``). With them the base's energy per core cycle at sign-off is 899.8 pJ, under the 920 pJ goal (run 83).

Clock tree
----------

The core clock tree starts at the south-west corner. A hand-placed trunk of ``sg13g2_buf_16`` about every 500 um, routed on Metal5 and Metal4 with double width and spacing, reaches a tap point beside the regeneration sums, since the macros block the lower layers at the centre of the die. Below it the Liberty fanout limit of 8, which binds clock cells too, gives about five levels to the more than 13,000 registers on ``clk`` (section Size), with the clock gates one level above the leaves, one for each lane and unit. Insertion is estimated at 2.6 to 3.0 ns at the slow corner against the limit of 3.0 ns, so a trial tree is built on the first placement and measured before the floorplan is accepted.

Each clock gate is copied until every copy drives at most eight registers lying within 150 um (half perimeter), so that the tree below a gate stays local. Gates whose registers were cut by count alone spread them over up to 1.8 mm, and with the resistance of the vias counted their registers came 0.3 ns late. A copy's group grows from the register furthest from the centroid of those left, by its nearest neighbours, so that registers lying together share a copy. The tap feeds four ``sg13g2_buf_16`` branches, each placed at the centroid of a quarter of the tap's loads, and the tree builder grows a tree below each branch. Every cluster of registers is driven by an ``sg13g2_buf_4``, and the tree builder sizes and balances the levels above against those leaves. Leaves that it sizes itself are ``sg13g2_buf_8`` wherever the rows have room, at about 1 uW more each, which the energy bound does not leave room for (runs 77 and 82). The routed layout of commit 41a17c5 has 1,518 gate instances for 14,123 sinks on ``clk`` and 875 on ``ing_clk`` (run 82).

The skew budget of 0.6 ns over every sink, macros included, is shared as 0.25 ns of designed macro lead, 0.30 ns of spread among the registers and 0.05 ns of margin. The ``ing_clk`` tree stays in the west, where its registers are. The last level of the tree is where useful skew may be added by the ECO rounds, since everything above it stays frozen.

Each SRAM clock pin has a buffer of its own, fed from a free-running tree buffer (one with no clock gate above it), so that the pin leads the registers' mean by 0.20 to 0.25 ns at the slow corner. At the tree stage the candidate feeds are tried with every size of the buffer. At global route and after detailed route a lead outside the target is sized again and, where no size brings it in, fed again from another tree buffer with a spare load, each try counted as its difference from the present feed on placement estimates. The routed base of commit 41a17c5 has leads of 0.198 to 0.248 ns. Three pins stay under the target by 1 to 2 ps: ``u_regeneration_a1_p0`` at 0.198 ns and both clock pins of ``u_regeneration_a1_p1`` at 0.198 and 0.199 ns. Hold into the SRAMs is met, +0.340 ns at the slow corner and +0.100 ns at the fast (run 82).

Reset distribution
------------------

Each reset synchronizer's output reaches its registers through a tree of its own, cut by location into groups of eight. The leaves are ``sg13g2_buf_4`` and every level above them ``sg13g2_buf_16``, the top buffer stands beside the synchronizer, and the upper levels are routed with twice the wire spacing. The trees are kept out of timing repair, which otherwise sizes their buffers down where recovery has slack and then strings slew buffers along the long nets. The core reset tree has four levels.

Power grid
----------

The grid has Metal1 rails, horizontal Metal5 straps that also cross every SRAM's Metal4 supply pins, and vertical TopMetal1 straps that are the block's supply pins. The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1 straps. Each SRAM's ``VDD!`` and ``VDDARRAY!`` join VDD. The static IR drop limit is 3% of the supply on each rail. That figure is the block's own share, since the chip's grid above it adds its drop to the block's.

Second revision
---------------

The next stepping runs the block at 138.24 MHz (7.233 ns), the receiver's common clock. The base is built for it from the start: the RTL pipeline is sized for 7.233 ns, the macro clock lead for that period, and the outline's 52% leaves room for ECO cells. ECO rounds on the routed base may resize, buffer, move and retime, within 3% of the instances over all rounds. The instances counted are the base's placed instances without filler cells: its standard cells, clock and repair buffers included, and the 16 SRAMs (the kit's rows need no tap cells). Spare cells carry no function and are left out of the count. The routed base of commit 41a17c5 has 99,842 of them besides its 1,104 spare cells, so at most 2,995 instances, 3% of 99,842 rounded down, may be added, resized, moved or removed, a removed one counting as changed (the cap was 2,937 on release 1.2's base of 97,926). The outline, pins, macros, grid and the clock tree above its last level stay frozen. A round that moves registers across logic restores register matching for equivalence as described in "Sequential Equivalence Checking for Synthesis-Retimed Circuit" (2008 IC/CAD Contest, Problem A2, section 2).

Derivative at 12 lanes
----------------------

The derivative ``vetchling_lanes12`` carries the full voice load, 3 high-rate users and 20 voice users of four fingers, in one block. Its top holds one instance of ``vetchling``, ``u_vetchling``, with ``LANES`` = 12 and passes every port straight through, and every instance path of the base gains the prefix ``u_vetchling.``. It runs at the base's 132.48 MHz with the same memories, macros and function. The function of section Function does not depend on how the voice users are grouped, because the regeneration sums wrap. Every block that runs therefore gives the same SYMBOLS and RESIDUAL packets as in the base. What differs is the number of cycles that a block takes, and with it the cycle count of its STATUS packet and the time at which its packets leave (interface, section Derivative at 12 lanes).

Groups and passes
~~~~~~~~~~~~~~~~~

Groups are filled as in section Users and groups, up to 12 enabled fingers each. With all 23 users enabled and four fingers each, every stage has seven groups: users 3 to 5, 6 to 8 and so on in threes up to 18 to 20, and users 21 and 22. The table compares the full loads of the two lane counts.

===================================== ======================= =======================
Figure                                ``LANES`` = 8, 3 + 18   ``LANES`` = 12, 3 + 20
===================================== ======================= =======================
voice users of four fingers a group   2                       3
voice groups a stage                  9                       7
passes of the successive tier         6                       6
passes of each parallel stage         10                      8
passes of the block                   26                      22
cycles of streaming, 256 a pass       6,656                   5,632
===================================== ======================= =======================

Fill and drain, table loads, the combiner's flush and egress waits come on top of the streamed cycles, and a full load must end within 8,192 cycles (section Cycle budget). The testbench's workload run measures the whole at the design's lane count (verification document, section Runs).

The successive tier runs as in the base. A high-rate user's enabled fingers take correlator lanes 0 to 3, and the finger on lane f is regenerated on regenerator lanes f and f + 4, which take alternate symbols. Lanes 8 to 11 stay idle in that tier. In a voice group the users take the lanes in ascending order, each finger a correlator lane and the regenerator lane of the same number, and the combiner sums each user's fingers in the slot of its first lane.

Units at 12 lanes
~~~~~~~~~~~~~~~~~

The units whose size follows ``LANES`` grow as the table gives. The ingress FIFO, packet parser, egress packer, residual update, SRAM wrappers and memories are the base's.

======================================== ===================== =====================
Unit                                     ``LANES`` = 8         ``LANES`` = 12
======================================== ===================== =====================
correlator and regenerator lane pairs    8                     12
residual fan-out, lane registers         2, four lanes each    3, four lanes each
regeneration tree, adds a sum            7 in three levels     11 in four levels
regeneration tree, 16-bit adders         56, and 8 more for    88, and 8 more for
                                         the read-add-write    the read-add-write
regeneration tree, registers             512                   640
combiner slots, 20-bit sums              8, 320 bits           12, 480 bits
combiner queue of lane events            8 entries of 8 bits   12 entries of 12 bits
combiner multipliers, 16 x 8             8                     8
RTL clock gates                          74                    110
======================================== ===================== =====================

The tree is registered after every two adder levels at both counts, and its output comes as many cycles after the chip as in the base. Each lane pair has nine clock gates of its own, and the tree and the update one each. The combiner's eight multipliers serve all 12 lanes and take up to 1.5 times as many pieces in a voice pass as at 8 lanes.

Memories at the full load
~~~~~~~~~~~~~~~~~~~~~~~~~

The memories and their maps are the base's (section Memories), and their use depends on the users enabled, not on the lane count. The decision buffer gives every user fixed words (section Decision buffer). With all 23 users enabled, as at 20 voice users, the map takes words 0 to 239, 240 of the 256, and words 240 to 255 are never used. With 3 high-rate and 18 voice users enabled it takes 228 words.

The finger table's 256 words are its 32 record slots of eight words. At 20 voice users all 23 users are enabled. With a slot each, as after a core reset, they hold 23 slots (184 words) in use, and the nine spare slots (72 words) take the host's record changes. Loading a group reads eight words for each of its users, 24 for a group of three at 12 lanes against 16 for a group of two at 8 lanes. The first group of each stage is loaded while the pass before it runs, and every later group between two passes, once the combiner has drained.

Floorplan at 12 lanes
~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the base's plan (section Floorplan) on a larger outline. The core is 3124.80 x 1950.48 um (1.60:1)
inside a die of 3144.96 x 1973.16 um. It was sized for 52% utilization from the derivative's own netlist after the scan
swap: 1.933 mm2 of cells and the same 1.236 mm2 of macros over 6.095 mm2 of core. The floorplan stage takes that core
as given, prints the utilization that the netlist gives in it, and stops outside 51.5 to 52.5% (52.0% at commit
76643ce, run 38).

The macro rows are the base's two rows for each antenna, as the design review's case L1 requires. The outer rows
hold the input pair and the successive buffer along the north and south edges. The north row ends with the decision
buffer toward the east, and the south row starts 200 um from the west edge. The inner rows hold ``pic1`` and ``pic2``
over the regeneration sums, and the finger table stands at the west. The core is 165 um wider than the base's, and the
extra width stands between each antenna's input pair and its successive buffer, where that antenna's broadcast
starts. It is 102 um taller, and the extra height goes to the two lane bands. Every SRAM pin edge faces a band of
cells at least 108 um deep. ``make TOP=vetchling_lanes12 check-floorplan`` tests each of the seven macro rows, with
its halos, inside the core, and every pin edge facing a cell band. Its bad run moves one row 1,000 um east and must
fail.

Pins keep the base's edges, layers and order (integration notes, section Derivative at 12 lanes). Their places
are the base's, spread in proportion along each edge of the larger die, with ``clk`` still at the south-west corner.

Clock tree at 12 lanes
~~~~~~~~~~~~~~~~~~~~~~

The tree is built by the base's scripts (section Clock tree), which find the derivative's objects under its
``u_vetchling.`` prefix. The trunk of six ``sg13g2_buf_16`` runs from the south-west corner up the west edge and east
to a tap at (1486.1, 827.8) um, beside the regeneration sums, and four branch buffers stand at the centroids of the
tap's quarters. Copying the clock gates to groups of at most eight local registers gives 2,119 gate instances on
the routed layout of commit 41a17c5, for 17,500 sinks on ``clk`` (the 20 SRAM clock pins among them) and 875 on
``ing_clk`` (run 82).

A trial tree on the first placement gave 2.665 ns of insertion and 0.536 ns of skew before the floorplan was accepted
(run 38). On the routed derivative of commit 41a17c5, ``make TOP=vetchling_lanes12 clock-report`` gives these figures
at the slow corner (run 82):

========================================= ======================= ======================
Figure (slow corner)                      ``vetchling_lanes12``   limit or target
========================================= ======================= ======================
``clk`` insertion, latest sink            2.471 ns                at most 3.0 ns
``clk`` skew over every sink              0.401 ns                at most 0.6 ns
``clk`` spread of the registers           0.322 ns
SRAM clock lead over the registers' mean  0.157 to 0.245 ns       0.20 to 0.25 ns
``ing_clk`` insertion, skew               1.041 ns, 0.034 ns
SRAM hold, slow and fast                  +0.310 ns, +0.130 ns
========================================= ======================= ======================

The SRAM leads are judged on the routed extraction: after detailed routing, the repair tries each size of an SRAM's
clock buffer where it stands and then feeds it from other free-running tree buffers, routing and extracting each round.
Five pins stay under the target: both of ``u_vetchling.u_regeneration_a0_p1`` (0.157 and 0.163 ns), both of
``u_vetchling.u_regeneration_a1_p1`` (0.169 and 0.171 ns) and one of ``u_vetchling.u_regeneration_a0_p0`` (0.184 ns).
Hold into the SRAMs is met.

Power grid at 12 lanes
~~~~~~~~~~~~~~~~~~~~~~

The grid is the base's (section Power grid), laid over the larger core with the same layers, widths and pitches:
Metal1 rails, Metal5 straps across the SRAMs' supply pins, and upright TopMetal1 straps that are the block's supply
pins. The chip's TopMetal2 straps, in VDD and VSS pairs every 151.2 um as for the base, cross them at 273 VDD and
252 VSS feed points (``scripts/feed_points`` on the derivative's placed DEF). Sign-off's IR drop check judges the
static drop on these points against the limit of 3% per rail, and the run records give its figure.

Second revision of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's second revision, ``vetchling_lanes12_eco``, runs the derivative at 138.24 MHz (7.233 ns) after ECO
rounds on its routed database, as section Second revision does for the base. The cap counts the derivative's placed
instances without filler and without spare cells, the 16 SRAMs included, from its routed DEF as sign-off counts them.
The routed derivative of commit 41a17c5 has 121,858 of them besides its 1,296 spare cells, so at most 3,655
instances, 3% rounded down, may be added, resized, moved or removed over all rounds (3,582 on release 1.3's layout). The outline, the 156 pins and their order, the 16 macros and their places, the grid and the clock
tree above its last level stay frozen. A round that moves registers across logic restores register matching for
equivalence as described in "Sequential Equivalence Checking for Synthesis-Retimed Circuit" (2008 IC/CAD Contest,
Problem A2, section 2).

In the flow's report the routed derivative of commit 41a17c5 has +0.04 ns of setup slack at 7.233 ns, against +0.34 ns
at its own period (run 82). One round resized 125 cells and moved 58, which makes 183 changed cells, with none added or
removed. The table gives sign-off's figures (runs 85 and 86).

======================================== ========================= =========================
Figure                                   ``vetchling_lanes12``     ``vetchling_lanes12_eco``
======================================== ========================= =========================
``clk`` period                           7.548 ns                  7.233 ns
cells changed from the derivative        none                      183 of 3,655
setup slack, worst                       +0.428 ns                 +0.441 ns
hold slack, worst                        +0.099 ns                 +0.099 ns
======================================== ========================= =========================
