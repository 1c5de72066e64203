Derivative's second revision: ECO rounds to 138.24 MHz
======================================================

``make TOP=vetchling_lanes12 eco`` times the derivative's routed database of release 1.3 at 7.233 ns, runs each
round listed in ``eco/eco.mk`` for the derivative (``eco/vetchling_lanes12/round_N.tcl``) on the database of the one
before, and then fills, extracts and streams the result into ``build/vetchling_lanes12_eco/``. The configuration is
``signoff/vetchling_lanes12_eco.toml``, whose own limits set only the ``clk`` period of 7.233 ns and its uncertainty
ahead of the derivative's locked limits. The figures below are of the working build at commit e5f35be (run 42), on
the derivative's routed database, whose DEF is byte for byte release 1.3's.

Where it started
----------------

The derivative meets 7.233 ns, with little to spare. On the flow's own extraction, in OpenSTA with each mode at each
corner in a session of its own (``build/vetchling_lanes12_eco/start_corners/figures.txt``, made at commit 7b75169 on
the same database), worst slack in ns:

===== ====== ======= =======
Mode  Corner Setup   Hold
===== ====== ======= =======
func  slow   +0.0815 +0.3723
func  typ    +2.4442 +0.2137
func  fast   +2.8702 +0.1054
shift slow   +4.2436 +0.3620
shift typ    +5.3842 +0.2158
shift fast   +6.0078 +0.1062
===== ====== ======= =======

The layout tool's report of the same database (``start_func.log``) gives +0.08 ns of setup at the slow corner and
+0.11 ns of hold at the fast one, with no negative TNS, against +0.38 ns of setup at the derivative's own period.
Of the worst 200 setup endpoints of ``clk`` in ``func`` at the slow corner, by unit:

=============================================== ========= =============
Unit                                            Endpoints Worst (ns)
=============================================== ========= =============
``u_combiner``                                  82        +0.34
``g_lane[*].u_correlator_lane``                 41        +0.51
``g_lane[*].u_regenerator_lane``                37        +0.08
``u_residual_update``                           15        +0.54
``u_regeneration_tree``                         10        +0.51
SRAM wrappers (residual, regeneration)          7         +0.61
``u_decision_buffer``, ``u_finger_table``       6         +0.67
``u_stage_scheduler``                           2         +0.52
=============================================== ========= =============

Only 12 endpoints are under +0.455 ns. The worst six are the regeneration accumulators ``regen_a0`` and ``regen_a1``
of lanes 6 and 7. Each path starts at the lane's code generator (``chip_q_negative``), whose output buffer and one
NAND2 of drive 2 then carry a long wire (0.25 pF, 1.22 ns of slew, 1.12 ns of delay in that one gate) into the
accumulator's adder:

::

     6    0.28    0.45    0.58    3.48 ^ rebuffer27348/X (sg13g2_buf_4)
     2    0.25    1.22    1.12    4.59 v _114293_/Y (sg13g2_nand2_2)
     ...
                                  0.08   slack (MET)

The combiner's ``v_value`` and ``x_value`` sums follow at +0.34 ns. Hold at the fast corner is led by SRAM control
inputs (``u_residual_a0_sic`` ``A_REN``, +0.11 ns) and scan-data pins of the regeneration buffers' registers. In
``shift`` every setup path has over 4 ns, and nothing on the hold side asks for a change.

Rounds
------

============ ============= ============== ============ ============ ===== ======= ===== ======= ======= ============ ===
Database     func WNS, TNS shift WNS, TNS hold, fast   hold, fast   added resized moved removed total   total of cap DRC
             (slow, ns)    (slow, ns)     func (ns)    shift (ns)
============ ============= ============== ============ ============ ===== ======= ===== ======= ======= ============ ===
derivative   +0.08, 0      +4.24, 0       +0.11        +0.11        none  none    none  none    none    0 of 3,582   0
round 1      +0.51, 0      +4.24, 0       +0.10        +0.11        0     40      10    0       50      50 of 3,582  0
============ ============= ============== ============ ============ ===== ======= ===== ======= ======= ============ ===

Figures are the layout tool's, from the rounds' reports on their own extraction. The counts are those of
``scripts/eco_changes`` against the derivative's routed DEF, which count as sign-off does (a resized cell that
legalization shifted counts as moved too). DRC is the router's violation count after the round's incremental route.
The cap is 3% of the derivative's 119,405 placed instances without filler, 3,582.

Round 1 (``eco/vetchling_lanes12/round_1.tcl``). Cause: at 7.233 ns the derivative keeps only 0.08 ns of setup slack
in the flow's report, where sign-off gives it +0.455 ns at its own period, so the second revision would ship with
far less margin against extraction. The worst paths are long wires behind cells of drive 1 and 2. Fix: setup repair
with a margin of 0.5 ns, limited to sizing and pin swaps, with the last gasp off because it may change the clock
tree. It resized 40 cells, 38 up and 2 down (10 NAND2, 10 A21OI, 9 NOR2 and 2 NOR2B to drive 2, 4 flip-flops to
``sg13g2_sdfrbpq_2``, three buffers to drives 2, 4 and 8, and an A21O and a NAND2 to drive 1), legalization shifted 10
of them, and 133 nets were
routed again with no violation. The worst setup slack in ``func`` rose to +0.51 ns in the flow's report.

A first try of the same round also allowed buffering. It reached the same +0.51 ns, but with 1,029 added buffers,
788 resized and 233 moved cells (2,050 changes, 57% of the cap) and 3,645 nets routed again, so it was not kept.

What limited the round: after it, the worst endpoints lie at +0.51 ns in three units at once (the regeneration tree's
``middle[3][63]``, lane 11's correlator ``term[0][12]`` and lane 6's ``regen_a1[31]``), so any further slack would
take changes spread over many more paths, for a margin that already exceeds the derivative's own. No register moved
across logic, so no retiming proof was needed. The clock tree's last level was not touched: no clock buffer was
resized, added or moved, and ``[frozen]`` keeps the whole tree. The four resized flip-flops load the leaf nets a
little differently, which moved the SRAM clock leads by up to 1 ps.

No second round was run.

Sign-off and checks
-------------------

``signoff run signoff/vetchling_lanes12_eco.toml -j 8 --record`` on that build (run 42, 24 min) ended with
**SIGNOFF PASS vetchling_lanes12_eco: 31 passed; not applicable: levels, faults, record**, and wrote its figures to
``runs/signoff.csv`` (`run 42's sign-off <excerpts/run42-signoff.txt>`_).

===================================== ======================== ========================
Figure (sign-off)                     derivative, 7.548 ns     second revision, 7.233 ns
                                      (run 39)                 (run 42)
===================================== ======================== ========================
setup, worst mode and corner          +0.455 ns                +0.525 ns
hold, worst mode and corner           +0.101 ns                +0.099 ns (func, fast)
insertion delay, skew                 2.114 ns, 0.401 ns       2.109 ns, 0.389 ns
static IR drop, worst rail            0.140%                   0.145%
power, typical corner                 135.88 mW                141.35 mW
energy per core cycle                 1,025.6 pJ               1,022.4 pJ
ECO changes                           none                     50 of 3,582
===================================== ======================== ========================

The project's checks on the routed ECO netlist, at the same commit (``make TOP=vetchling_lanes12`` with the targets
of ``ECO_CHECKS`` and the proofs), each passed and each failed on its bad input:

- scan shift of 16 chains (1,216 shift cycles) and the four-state reset check, with their self-tests;
- the clock report: insertion 2.529 ns, skew over every sink 0.527 ns, SRAM clock lead 0.196 to 0.244 ns (2 of 20
  pins, ``u_residual_a0_pic1`` at 0.196 ns and ``u_residual_a1_sic`` at 0.198 ns, under the design target of 0.20 to
  0.25 ns, listed in ``signoff/pending``), SRAM hold +0.370 ns at the slow and +0.100 ns at the fast corner; its bad
  run with a skew limit of 0.1 ns;
- the frozen grid: the 16 macros in their places and 110,443 lines of supply wiring as in the derivative, and its bad
  run on a moved macro and a moved supply stripe;
- the gate-enable check on the routed netlist (509 gates of synthesis, no enable from an SRAM output), its bad run;
  the flow's report gives the 2,056 clock gates' enables +0.65 ns at 7.233 ns;
- the integration check: all 12 figures equal to the flow's report, the same reference pins, and its bad run on all
  three bad inputs;
- the proof of the routed ECO netlist against the stitched netlist, which ``make equivalence`` proves equal to the
  RTL at ``LANES`` = 12 with ``scan_en`` at 0 and ``test_mode`` free (EQUIVALENT, exit 0), and its bad run with one
  NAND2 changed to NOR2, which the checker names;
- the proof of the routed ECO netlist against the derivative's routed netlist, register by register
  (``make TOP=vetchling_lanes12 equivalence-revisions``, EQUIVALENT, exit 0), and its bad run (NOT-EQUIVALENT, exit 1).

``make TOP=vetchling_lanes12 power-report-eco`` gave 141.61 mW and 1,024.3 pJ per core cycle at the typical corner,
and ``power-corners-eco`` 117.35 mW at the slow and 174.31 mW at the fast corner.

Not run: the kit's extra DRC rules and metal density, as for the other configurations. The port-skew figure that
sign-off's clocks check reads (0.101 ns) is not compared with a project figure.
