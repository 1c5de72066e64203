Vetchling-MUD specification
===========================

Vetchling-MUD is the uplink interference canceller of one 5 MHz carrier in a small-cell NodeB receiver, and the receiver carries two of them. It takes blocks of 256 chips from two antennas at two samples per chip. In each block it cancels up to 3 high-rate users (SF 8) one after another, and then up to 20 voice users (SF 64, 128 or 256) in two partial parallel stages that share one summed regeneration. Every user has up to four fingers. The block returns every user's soft symbols and the final residual of every block. Channel weights, finger delays, code states and stage weights come from configuration packets, since channel estimation and finger search are done elsewhere.

The block is one flat level, ``vetchling``, in IHP SG13G2. Its core clock is 132.48 MHz, 34.5 times the chip rate, so a block lasts 8,832 core cycles. A later stepping runs the same routed design at 138.24 MHz after timing ECO rounds. The ports, packet formats and host-visible state are in the interface document. This document gives the function, the schedule and the physical plan.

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

A carry word is valid in block N+1 when user u was enabled in the block processed just before it, with the same record pointer, that block's number was N+1's minus one (mod 65536), and no core reset came between them. Otherwise it counts as zero. So a dropped block, a gap in the block numbers, a SELECT, an enable or a reset start the user's crossing symbols afresh.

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

The enabled voice users are taken in ascending order into groups. A group is filled with whole users while the sum of their enabled fingers does not exceed ``LANES``, so a user's estimates are complete when its group's despread pass ends. With four fingers a user, a group holds floor(``LANES``/4) users.

Schedule
--------

A block starts when its 512 sample words are in one input buffer, the previous block has ended, and the egress packer has taken the previous block's SYMBOLS packet. Mask, weights and record pointers are sampled then. A pass streams chips 0 to 255 of its source buffers, one word per antenna per cycle, and every lane loads its finger entry from a shadow register filled from the table during the pass before.

==================================== ============================== =======================
Pass                                 Reads                          Writes
==================================== ============================== =======================
high-rate user despread              its source                     decision buffer
high-rate user subtract              its source, decisions          next successive buffer
stage 1, group g despread            stage 1 source                 decision buffer
same pass, group g-1 regenerated     decisions                      regeneration sums
stage 1 update                       stage 1 source, sums           pic1
stage 2, group g despread            pic1                           decision buffer
same pass, group g-1 regenerated     decisions                      regeneration sums
stage 2 update                       stage 1 source, sums           pic2
egress readout                       pic2 of the previous block     none
ingress                              none                           the other input buffer
==================================== ============================== =======================

The first regeneration pass of each stage writes the tree's output without reading the sums, and an update with no regenerated group subtracts zero, so the sums never need clearing. A pass that reads a buffer that the previous pass wrote waits until those writes have drained. The stage 2 update waits at its start until egress has read the previous block's pic2.

A high-rate user's subtract pass starts at most 12 cycles after the last residual read of its despread pass. Its first chips need only the estimates of the previous block's symbols, completed early in the despread pass, so the turnaround does not wait for the combiner to finish. An assertion in the stage scheduler checks the bound in every simulation.

Cycle budget
~~~~~~~~~~~~

A pass takes 256 cycles and about 20 of fill and drain. At 12 lanes the full load is 3 high-rate users and 20 voice users of four fingers.

================= ========================================= ===============
Phase             Passes at 12 lanes                         Cycles
================= ========================================= ===============
successive tier   6                                          1,656
parallel stage 1  7 despread, 1 regeneration, 1 update       2,484
parallel stage 2  the same                                   2,484
total             24                                         6,624
================= ========================================= ===============

A full load may take 8,192 cycles from a block's start to its last residual write, inside the 8,832 of a block. The rest covers table loads, pass gaps and egress waits.

======== ============================ ================== =====================
LANES    Users of four fingers a pass Full load          Passes
======== ============================ ================== =====================
8 to 11  2                            3 + 18 voice users 6 + 2 x (9 + 1 + 1)
12 to 14 3                            3 + 20 voice users 6 + 2 x (7 + 1 + 1)
======== ============================ ================== =====================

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

A core reset alone empties the FIFO on both sides, resets the parser and every core unit, and sets the mask to zero, so blocks pass through uncancelled until the host enables users. An ingress reset alone empties the FIFO on both sides and resets the parser's packet state. The block that is running and the egress packets go on. A SAMPLES packet cut by either reset is dropped and counted.
