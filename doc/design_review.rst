Design review
=============

The plan, the releases and the 12-lane derivative were reviewed against the requirements. Each finding below was worked as a concrete case, fixed in the specification, and given a test or run that covers it. Bench runs are named by their plusargs (see the verification document). Severity is high where the case gives wrong results or a hang, and medium where it costs margin or capacity.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - One voice user at stage weights 0.5 and 1. Stage 2 subtracted from ``pic1``, which already lacked half the user, and left the user inverted at -0.5a.
     - high
     - Both updates subtract from the stage 1 source, which stays intact to the end of the block, and stage 2 adds back the user's own stage 1 estimate.
     - ``test=edges,seed=1``
   * - O2
     - An SF 256 finger at 200 chips despread 200 chips of the previous symbol with 56 of the current one, and regeneration left up to the whole user.
     - high
     - Finger delay at most 63 chips, each symbol integrated over its own chips, and the previous block's symbols regenerated on chips 0 to m-1.
     - ``test=edges,seed=1``
   * - O3
     - SF 64 fingers at 10 to 202 chips needed at chip 0 estimates that were made after the previous pass's last read.
     - high
     - Chips 0 to m-1 use estimates completed early in the despread pass, and current symbols are first needed after chip 192.
     - ``test=edges,seed=1``, scheduler assertion on decision reads
   * - O4
     - At 12 lanes, users of 3, 4, 4, 4 and 2 fingers split one user over two groups, which was regenerated before its estimate existed.
     - high
     - Groups hold whole users, floor(``LANES``/4) four-finger users a pass. 8 to 11 lanes carry 18 voice users.
     - ``test=workload,seed=1``, ``test=traffic,seed=1``
   * - O5
     - Pass 1's lanes were loaded before the mask was sampled, and nothing initialized the regeneration sums.
     - high
     - Pass 1 is loaded after the block starts, and each stage's first regeneration pass writes without reading.
     - ``test=traffic,seed=1``, gate simulation from random starts
   * - E1
     - Egress at one beat in four needed 1,536 cycles for a residual, and a light next block overwrote ``pic2`` after about 1,400.
     - high
     - The stage 2 update waits at its start until the previous ``pic2`` has been read.
     - ``test=stalls,seed=1``
   * - E2
     - From random memory contents the first update subtracted garbage, and a mid-stage core reset carried partial sums into the next block.
     - high
     - As O5.
     - ``test=core_reset,seed=1``, gate simulation from random starts
   * - E3
     - The host disabled a user, rewrote its entries and enabled it during stage 1, and the running block used the new delays with the old estimates.
     - medium
     - Writes to a record slot in use are refused and counted.
     - ``test=config,seed=1``, ``test=traffic,seed=1``
   * - E4
     - After a core reset alone the host resumed a packet at beat 4 and the parser took a payload beat as a header. After an ingress reset alone the parser stayed mid-packet.
     - high
     - Framing flag at the ingress pins reset only by ``ing_rst_n``, parser packet state reset by either reset, and a reset STATUS packet first on egress.
     - ``test=core_reset,seed=1``, ``test=ingress_reset,seed=1``
   * - E5
     - With ready 1, 0, 1, 1 an output register advancing on the registered ready dropped the second beat and sent the third twice.
     - high
     - ``egr_ready`` drives the output register's load enable directly, and the registered copy goes behind the skid buffer.
     - ``test=stalls,seed=1``, ``test=stalls,seed=2``
   * - B1
     - ``*_DIN`` hold is 1.04 to 1.25 ns at the slow corner. With a 0.3 ns lead a register driving it had -0.49 ns of slack on 864 pins.
     - high
     - A lead of 0.2 to 0.25 ns and one delay cell budgeted on each data and address pin.
     - trial tree report, hold at both corners
   * - B2
     - Over 5,000 registers need about five levels under the fanout limit of 8, and a trunk of about 2 mm came to 2.7 to 3.1 ns.
     - high
     - A hand-placed ``buf_16`` trunk on Metal5 and Metal4 to a tap beside the regeneration sums.
     - trial tree report
   * - B3
     - Stacked macro rows put pin edges against other macros' backs across a 40 um channel.
     - high
     - A cell band of about 120 um in front of every pin edge.
     - floorplan check in CI, global route of the first placement
   * - B4
     - The high-rate subtract turnaround had one or two cycles of margin, and 20 with a shared multiplier.
     - medium
     - The subtract pass starts from estimates completed early in the despread pass, so the turnaround does not wait for the combiner.
     - scheduler assertion in every run
   * - B5
     - A 0.3 ns lead left 0.3 ns for gated and ungated branches, which measured 0.27 to 0.33 ns on smaller blocks.
     - medium
     - 0.25 ns of lead, 0.30 ns of register spread and 0.05 ns of margin.
     - trial tree report

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An SF 8 user with every finger at 63 chips put symbols 25 to 31 wholly in the next block's chips 0 to 62, which no finger integrated, so 7 of 32 symbols were decided from no signal.
     - high
     - A symbol that crosses the block edge is carried as a partial estimate and completed from the next block's chips 0 to m-1, then decided and sent there.
     - ``test=edges,seed=1``
   * - R2
     - A receiver that raises ``egr_ready`` only after it sees ``egr_valid`` never got a beat, since the output register loaded only on ``egr_ready``.
     - high
     - The output register loads when ``egr_ready`` is high or ``egr_valid`` is low.
     - ``test=stalls,seed=1``, ``test=stalls,seed=2``
   * - R3
     - A finger at delay 0 was regenerated into the phase 0 sum only, so the phase 1 samples kept the whole user.
     - high
     - A half-chip interpolation tap h feeds each phase's sum into the other phase before the subtraction.
     - ``test=edges,seed=1``
   * - R4
     - A channel-weight update needed the user disabled for a block or two, losing 10 to 20% of its symbols.
     - high
     - 32 record slots. The host writes a spare slot and moves the user to it with SELECT at the next block start.
     - ``test=config,seed=1``, ``test=traffic,seed=1``
   * - R5
     - After a dropped block, an enable or a reset, the edge chips were regenerated from estimates of another block.
     - high
     - Carry words count only when the user ran in the block just before, with the same record and consecutive block numbers.
     - ``test=overflow,seed=1``, ``test=core_reset,seed=1``, ``test=traffic,seed=1``
   * - R6
     - An ingress reset alone withdrew an offered egress beat, which was then lost.
     - high
     - Only a core reset holds ``egr_valid`` low. An ingress reset clears the FIFO and the parser's packet state alone.
     - ``test=ingress_reset,seed=1``

Power review
------------

The clock power work of release 1.1 was planned against the energy goal of 920 pJ per core cycle and reviewed before it started. The cases below are the faults that the review found in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Synthesis weighs its clock gates by a replay of the top with every clock ticking at one chosen rate. The ingress stream then arrives at the core rate, every packet has the wrong length and the core stays idle in the run that would choose the gates.
     - medium
     - Synthesis is given no activity. Its gates are chosen by enable width (four to eight registers) and enable timing alone, and the power report measures each enable's duty afterwards.
     - tools/synth.tcl, and the run record Release 1.1: clock power, section Clock gating in synthesis (the gating set made without a replay)
   * - P2
     - An SRAM port that is enabled without an access was expected to cost clock energy, which would make gating the SRAM clocks worthwhile.
     - medium
     - The macro models give no energy to a clock edge without an access, so the SRAM clocks stay ungated and their power is read and write energy alone.
     - The SRAM rows of the power report (23.7 mW in both releases)
   * - P3
     - A gated enable is checked at the gate, about 0.6 ns ahead of its registers' edge, and the gates stand above the tree's last level, which the second revision's rounds leave frozen. An enable that closed at 7.548 ns could therefore miss at 7.233 ns with nothing left to repair it.
     - high
     - Synthesis leaves out enables that a 0.905 ns gate check at 7.548 ns finds late, which equals a 0.6 ns check at 7.233 ns, and the base's timing report gives the worst enable slack at 7.233 ns.
     - The second revision's sign-off, and the enable slack at 7.233 ns in the base's timing report
   * - P4
     - A proof that leaves ``test_mode`` free fails across the new gates. With ``test_mode`` at 1, ``scan_en`` at 0 and the enable at 0, the RTL register holds while the gated one loads.
     - high
     - The RTL proof holds ``test_mode`` at 0, its functional value. Capture under ``test_mode`` is no longer proved equal to the RTL for the gated registers. This was release 1.1's fix; release 1.2 replaces it (case H1 below).
     - ``make equivalence``, ``make equivalence-test-mode-bad``
   * - P5
     - The ECO cap of 3% was counted on release 1.0's base, which has more placed instances than the gated base.
     - medium
     - The cap is counted again on the new base's placed instances without filler, and the goal's maximum follows it.
     - The ``eco_changed_cells`` goal and runs/signoff.csv

Hand-off review
---------------

Release 1.1's records were read against what the chip takes from the block. The case below is the one that changed the netlist in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Capture with ``test_mode`` at 1 and ``scan_en`` at 0 on a register behind a gate that synthesis added, with the enable at 0. Release 1.1 put these gates' test enable on ``scan_en`` OR ``test_mode``, so the gate opened and the register loaded where the RTL's register holds. Gate-level capture and RTL simulation part there, and patterns computed from the RTL would fail on the tester.
     - high
     - The synthesized gates take ``scan_en`` alone (``flow/scan_insert.tcl``); the RTL's gates keep ``scan_en`` OR ``test_mode``. The enables of the synthesized gates come only from scan flip-flops and ports, so none is unknown in capture.
     - ``make equivalence`` with ``test_mode`` free; ``make equivalence-test-mode-bad``, which fails on a netlist whose synthesized gates take ``test_mode``; ``make gate-enables`` and its bad run

Derivative review
-----------------

The plan of the 12-lane derivative was read against the requirements, the rest of the plan, this specification and the
RTL. The case below changed the plan's floorplan before any layout was made.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The first draft put the five buffers of each antenna in one macro row. In a core about 3,150 um wide, the south row, which starts about 200 um from the west edge to leave the clock entry and the south pins free, ends at 3,182 um before halos, and the north row with the decision buffer needs 3,399 um. A core wide enough for that at 1.6:1 is about 7.3 mm2, which is 44% utilization.
     - high
     - The base's two rows for each antenna: outer rows of the input pair and the successive buffer at the edge (1,789 um, or 2,206 um with the decision buffer), inner rows of ``pic1`` and ``pic2`` over the regeneration sums. The width beyond the base's core goes between the input pair and the successive buffer.
     - ``make check-floorplan`` on the derivative (each macro row with its halos inside the core, every pin edge facing a cell band), and ``make check-floorplan-bad``, which fails on a row moved 1,000 um east

Spare cell review
-----------------

The spare plan (specification, section Spare cells) was read against the flow's scan, reset and clock stages before
the islands were placed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flip-flops left off the scan chains fail the project's scan check, which wants every scan flip-flop on one of the 16 chains, and leave registers that a fix adds without scan.
     - high
     - The spares are the scan twins of scan insertion, added after the first global placement and before stitching, so stitching puts them on the chains by location; their scan enable comes from the nearest register's buffered ``scan_en`` net.
     - ``make check-floorplan`` (every scan flip-flop on a chain, ``scan_en`` buffered to at most eight loads a net) at both lane counts, and the scan shift check over the routed netlists, which ``make signoff`` runs; the shift check was not run on the layouts with spares before this review was written
   * - S2
     - Spare flip-flops with tied clocks stop the project's clock report at a register with no clock arrival and leave unclocked register pins in sign-off's constrained check.
     - high
     - Each spare flip-flop has its clock on ``clk`` before the tree is built, so the tree builder gives it a leaf on a free-running branch, and its reset on the core reset before the reset tree is cut.
     - ``make spare-report`` (every spare flip-flop clocked) and ``make clock-report`` on the four layouts, and sign-off's constrained check, which passed on the base and its second revision with spares (run 52)

