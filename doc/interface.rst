Interface
=========

Vetchling-MUD is seen from outside through two valid/ready packet streams, two clocks, two resets and the scan ports. This document states what is seen at those ports and in the host-visible state, bit by bit, so that a testbench can be written from it alone. The arithmetic that turns samples into soft symbols and residuals is given in the specification, section Function.

Ports
-----

=============== ====== ===== ========== ====================================================
Port            Dir    Width Clock      Function
=============== ====== ===== ========== ====================================================
``clk``         in     1                core clock, 132.48 MHz (7.548 ns)
``rst_n``       in     1     async      core reset, active low
``ing_clk``     in     1                ingress clock, 61.44 MHz (16.276 ns)
``ing_rst_n``   in     1     async      ingress reset, active low
``ing_valid``   in     1     ing_clk    ingress beat offered
``ing_last``    in     1     ing_clk    last beat of an ingress packet
``ing_data``    in     48    ing_clk    ingress beat
``ing_ready``   out    1     ing_clk    ingress beat accepted when high with ``ing_valid``
``egr_valid``   out    1     clk        egress beat offered
``egr_last``    out    1     clk        last beat of an egress packet
``egr_data``    out    64    clk        egress beat
``egr_ready``   in     1     clk        egress beat taken when high with ``egr_valid``
``scan_en``     in     1     static     scan shift enable
``test_mode``   in     1     static     test mode
``scan_in``     in     16    shift      scan chain inputs
``scan_out``    out    16    shift      scan chain outputs
=============== ====== ===== ========== ====================================================

A slower core clock keeps the function, and only the block rate falls.

In functional operation ``scan_en`` and ``test_mode`` are 0. The RTL holds ``scan_out`` at 0, and the chains are stitched after placement.

``scan_en`` at 1 shifts every chain and opens every clock gate. ``test_mode`` at 1 makes both resets follow their pins without the synchronizers and keeps the RTL's own clock gates open. It leaves the clock gates that synthesis adds to their enables, so a register behind one of them loads or holds in capture as the RTL's register does. The netlist is proved equal to the RTL with ``test_mode`` free (verification document, section Equivalence).

Both streams use a valid/ready handshake. A beat is transferred on a rising clock edge where valid and ready are both high. Once the design raises ``egr_valid``, it holds ``egr_valid``, ``egr_last`` and ``egr_data`` until the beat is transferred. The design never waits for ``egr_valid`` to be taken before it offers a beat, and ``egr_ready`` may rise before or after ``egr_valid``. The host may hold ``ing_valid`` low for any number of cycles between beats, and ``ing_ready`` may fall at any time when the ingress FIFO fills. The host may lower ``ing_valid`` before its beat is taken, and that beat is then not transferred.

Resets
------

``rst_n`` resets the core domain and ``ing_rst_n`` the ingress domain. Both assert asynchronously and are released through a two-stage synchronizer in their own domain, so the logic leaves reset on the second rising edge of its clock after the pin rises. In the other domain, where each pin resets one side of the ingress FIFO, the pin is taken through three stages whose first it clears at once, even with that clock stopped. That side then enters reset on the second edge of its clock after the pin falls and leaves it on the third after the pin rises. Two parts of the FIFO's write side are cleared by ``rst_n`` at once and stay clear until that third edge: ``ing_ready`` and the write pointer, so that the read side, which a core reset of any length releases on the second ``clk`` edge after ``rst_n`` rises, never reads words written before the reset.

================================ ============================================================
Condition                        Seen at the ports
================================ ============================================================
``ing_rst_n`` low                ``ing_ready`` low. Egress continues untouched.
``rst_n`` low                    ``ing_ready`` low and ``egr_valid`` low.
core reset released              first egress packet is a STATUS packet with the reset flag set
ingress reset alone              FIFO emptied, packet being parsed discarded and counted, a
                                 block waiting in an input buffer kept
core reset alone                 FIFO emptied, all core state reset, rest of the packet that the
                                 host was sending discarded up to its ``ing_last`` and counted
================================ ============================================================

``ing_ready`` is low while either reset pin is low. After the pin rises, or after the later of the two when both were low, ``ing_ready`` rises on the fifth rising edge of ``ing_clk``, the same for an ingress reset alone, a core reset alone and both together. A beat offered in the cycle after that edge is accepted on the next one.

The five edges come from the ingress FIFO, which leaves reset when both of its sides have. Its write side leaves reset on the second ``ing_clk`` edge after an ingress reset's release and on the third after a core reset's, and marks itself out of reset one edge later. Its read side leaves reset on the second ``clk`` edge after a core reset's release and on the third after an ingress reset's, and raises an out-of-reset flag one edge later. That flag reaches ``ing_ready`` through two ``ing_clk`` stages, which an ingress reset holds clear up to its second ``ing_clk`` edge. In general, ``ing_ready`` therefore rises on the later of the fifth ``ing_clk`` edge after the release and the third ``ing_clk`` edge after the flag's ``clk`` edge, which is the third after a core reset alone and the fourth when ``ing_rst_n`` was low. When the core period is less than half the ingress period (8.138 ns), as in both revisions, the fourth ``clk`` edge always comes before the third ``ing_clk`` edge, and the rise is on the fifth edge whatever the phase of the two clocks. A slower core clock, or one that is stopped at the release, delays the rise by whole ``ing_clk`` cycles as the rule gives, and ``ing_ready`` stays low for as long as ``clk`` is stopped.

In silicon a pin that rises within a synchronizer's setup and hold window may be taken one edge later, which can delay the rise by one ``ing_clk`` edge.

Packet framing on the ingress pins is tracked by a flag that only ``ing_rst_n`` resets. After an ingress reset the next accepted beat is a header. After a core reset alone, beats are accepted and dropped up to and including the next beat with ``ing_last``, if a packet was in progress when the reset asserted. That packet is counted in the dropped-packet counter of the next STATUS packet but one, since the reset STATUS packet always reports zero.

Packets that the pins have taken but whose header the parser has not taken when an ingress reset empties the FIFO are lost without a count. So is the count of a packet's rest discarded after a core reset when ``ing_rst_n`` falls before the third ``clk`` edge after the ``ing_clk`` edge that follows the rest's last beat, up to one ``ing_clk`` cycle and three ``clk`` cycles after that beat.

A core reset alone ends the egress packet in progress without its last beat. The receiver takes the reset STATUS packet's header as the end of any cut packet. An ingress reset alone never affects egress: a beat already offered on ``egr_data`` stays offered until it is taken.

After a core reset the user enable mask is zero, so blocks pass through uncancelled until the host enables users. The finger table is not cleared by a reset. Its contents after power-up are unknown, and the host must write every record that it selects before enabling the user.

Ingress packets
---------------

An ingress packet is a header beat followed by payload beats, with ``ing_last`` on its last beat. The packet type is ``ing_data[47:44]`` of the header.

====== ========= ======= ==================================================================
Type   Name      Beats   Header fields
====== ========= ======= ==================================================================
1      SAMPLES   513     ``[15:0]`` block number
2      TABLE     17      ``[4:0]`` record slot
3      SELECT    1       ``[12:8]`` user, ``[4:0]`` record slot
4      MASK      1       ``[22:0]`` user enable mask, bit u for user u
5      WEIGHTS   1       ``[31:24]`` mu_sic, ``[23:16]`` mu_1, ``[15:8]`` mu_2, ``[7:0]`` h
====== ========= ======= ==================================================================

Header bits not listed are ignored. A packet of another type, of another length, or a SELECT naming a user above 22, is discarded whole and counted as a dropped packet. A SAMPLES packet that the parser discards is counted as a dropped block instead. The rest of a packet that is discarded at the ingress pins after a core reset is counted as a dropped packet, whatever its type.

SAMPLES payload beat 2n is chip n of antenna 0 and beat 2n+1 is chip n of antenna 1, for n from 0 to 255. A sample word holds the two half-chip samples of one chip, each as 12-bit two's complement I and Q:

======= ===========================
Bits    Field
======= ===========================
47:36   phase 0 I
35:24   phase 0 Q
23:12   phase 1 I
11:0    phase 1 Q
======= ===========================

A TABLE packet writes the eight 64-bit words of one record slot. Payload beats 2w and 2w+1 carry word w, as ``{beat 2w [31:0], beat 2w+1 [31:0]}``. Bits 47:32 of its payload beats are ignored.

Packets take effect in the order in which they arrive. A MASK, WEIGHTS or SELECT packet takes effect only after every TABLE packet ahead of it has been written to the table. Mask, weights and record pointers are sampled at the start of each block, so a packet that arrives while a block runs changes the next block.

Record slots and the table
--------------------------

The finger table holds 32 record slots of eight words. Each of the 23 users points to one slot, and user u points to slot u after a core reset. The nine slots that no user points to are spares. A user's channel weights or delays are changed by writing a spare slot and then sending SELECT, which moves the user to it at the next block start without losing a block. The slot that the user left becomes a spare once the running block has ended.

A TABLE packet is refused, discarded whole and counted as a refused write, when its slot is in use. A slot is in use when a user enabled in the current mask points to it, or when a user enabled in the running block's sampled mask pointed to it at that block's start.

Users 0 to 2 are the high-rate users, with a spreading factor of 8, and users 3 to 22 are the voice users. Word 2f of a record describes finger f and word 2f+1 its channel weights, for f from 0 to 3. The user fields stand in word 1.

======= ========= ===============================================================
Word    Bits      Field
======= ========= ===============================================================
2f      63        finger enable
2f      62:56     delay d in half-chips, 0 to 127
2f      55:48     OVSF code number, of which the low log2(SF) bits are used
2f      47:32     a(t0+7) ... a(t0), two bits each, a(t0) in bits 33:32
2f      31:24     b(t0+7) ... b(t0), b(t0) in bit 24
2f      23:16     d(t0+7) ... d(t0), d(t0) in bit 16
2f      15        c2 of the even chip at or before t0 (1 for -1)
2f      14:0      reserved, written as 0
2f+1    63:56     w0 I, antenna 0 weight, two's complement
2f+1    55:48     w0 Q
2f+1    47:40     w1 I, antenna 1 weight
2f+1    39:32     w1 Q
1       31:16     gain g, unsigned
1       1:0       spreading factor code of a voice user: 1, 2, 3 for 64, 128, 256
======= ========= ===============================================================

Bits not listed are ignored.

For a finger of delay d, m = d >> 1 is its delay in chips and p = d & 1 its half-chip phase. The generator fields hold the code generator's sequences at chip t0 = (256 − m) mod 256, which is the code phase at chip 0 of every block (specification, section Codes). A voice user with spreading factor code 0 is taken as SF 64. The spreading factor code of a high-rate user is ignored.

Egress packets
--------------

Every block that runs produces three egress packets, in this order: STATUS, SYMBOLS and RESIDUAL. STATUS and SYMBOLS are sent when the block ends, and the next block starts once the egress packer has read the SYMBOLS packet, with up to 9 of these beats still to be taken. RESIDUAL is read from the final residual buffer while the next block runs. The packet type is ``egr_data[63:60]`` of the header.

STATUS is one beat:

====== ==================================================================================
Bits   Field
====== ==================================================================================
63:60  1
59     reset flag: 1 only in the first packet after a core reset
55:40  block number
39:24  cycles from the block's start to its last residual write, saturating at 65535
23:16  blocks dropped since the previous STATUS, saturating at 255
15:8   packets dropped since the previous STATUS, saturating at 255
7:0    TABLE packets refused since the previous STATUS, saturating at 255
====== ==================================================================================

In the reset packet every field but the type and the reset flag is 0.

SYMBOLS has a header with type 2, the block number in bits 55:40 and the block's sampled mask in bits 22:0. Its payload carries, for each user enabled in that mask in ascending order, the user's 256/SF soft symbols (32, 4, 2 or 1), two a beat: symbol 2j in bits 63:32 and symbol 2j+1 in bits 31:0 of the user's beat j. A user with one symbol fills the low half of its beat with zeros. A soft symbol holds 16-bit I in bits 31:16 and 16-bit Q in bits 15:0. With no user enabled the header is the last beat.

The symbol at position k of a user is the user's symbol k of this block, except where symbol k crosses the block edge (specification, section Block convention). There it is symbol k of the previous block, which was completed in this one.

RESIDUAL has a header with type 3 and the block number in bits 55:40, followed by 512 payload beats in the order of SAMPLES: beat 2n is chip n of antenna 0 and beat 2n+1 chip n of antenna 1, each in bits 47:0 in the sample word format, with bits 63:48 zero.

Unused header bits are zero in every egress packet.

Host-visible state
------------------

============== ====== ============ ==========================================================
State          Bits   After reset  Written by
============== ====== ============ ==========================================================
enable mask    23     0            MASK
mu_sic         8      128          WEIGHTS, successive stage weight, 128 is 1.0
mu_1           8      128          WEIGHTS, parallel stage 1 weight
mu_2           8      128          WEIGHTS, parallel stage 2 weight
h              8      0            WEIGHTS, half-chip interpolation tap, 256 is 1.0
record pointer 23x5   user u: u    SELECT
finger table   256x64 unknown      TABLE
============== ====== ============ ==========================================================

Where requests meet
-------------------

================================================= =====================================================
Case                                              Outcome
================================================= =====================================================
TABLE to a slot in use                            refused and counted, table unchanged
TABLE to a spare slot while a block runs          written, running block unchanged
SELECT or MASK while a block runs                 takes effect at the next block start
SELECT of two users to one slot                   accepted, both users read the same record
MASK after a TABLE packet                         takes effect only after the table write
SAMPLES with no free input buffer                 discarded, counted as a dropped block
SAMPLES while the previous block still runs       written to the free input buffer, waits
two SAMPLES packets waiting                       the one that arrived first starts first, and a third
                                                  is dropped until a block starts
core and ingress reset together                   both domains reset, reset STATUS packet follows
``egr_ready`` falls with a beat offered           beat held, neither lost nor repeated
block start and a SELECT in the same cycle        order free: the SELECT counts for this block or the next
================================================= =====================================================

The table, input buffers and decision buffer are shared between the parser, the stage scheduler and the egress packer inside the block. Their arbitration is not visible at the ports: a packet's effect and every egress beat depend only on the order of packets and on the values stated here.

Derivative at 12 lanes
----------------------

The derivative ``vetchling_lanes12`` is the same block built with 12 lanes (specification, section Derivative at 12 lanes). Its ports, clocks, resets, packets, record slots and host-visible state are those of the sections above, bit for bit, and every block that runs gives the same SYMBOLS and RESIDUAL packets as in the base. A block runs the passes of its own grouping, fewer when its voice users form fewer groups, so its STATUS packet reports its own cycle count and its packets leave at their own time.

========================================== ============================ ===========================
Seen from outside                          ``vetchling``                ``vetchling_lanes12``
========================================== ============================ ===========================
cell name of the views                     ``vetchling``                ``vetchling_lanes12``
ports, clocks and packets                  as in the sections above     the same
users enabled in one block                 up to 23                     up to 23
enabled fingers in one voice group         up to 8                      up to 12
full load, to end within 8,192 cycles      3 high-rate, 18 voice users  3 high-rate, 20 voice users
========================================== ============================ ===========================

Groups are filled with whole users in ascending order while their enabled fingers fit, so the same users form as many or fewer groups at 12 lanes, and a stage takes one pass more than its groups (specification, section Cycle budget). Twenty voice users of four fingers form 10 groups a stage at 8 lanes and 7 at 12, and a block of 3 high-rate and 20 voice users has 28 passes at 8 lanes and 22 at 12.
