First whole sign-off runs
=========================

Runs 8 to 11 took the routed design of run 7 (RTL of commit e8b2316) through the sign-off command, first in part
and then whole, in both modes (``func`` and ``shift``) at the slow, typical and fast corners. Each class of failure
below gives the report lines, the cause found, the fix and the figures before and after. Run 12, from a clean
checkout, is in `006-release-run.rst`_.

.. _006-release-run.rst: 006-release-run.rst

Run 8: slack, electrical and crossings on run 7's layout
--------------------------------------------------------

The flow was rebuilt from an empty build folder at commit 510b453 and gave run 7's figures again to the last digit
(skew 0.642 ns, WNS +0.66 ns). ``signoff run --only slack,electrical,crossings`` then failed all three.

Shift-mode reset paths (slack)
  ``setup/shift/slow: -2.6191 ns, rst_n to u_stage_scheduler.zero_address[1]/D; 50 of 30471 endpoints miss`` and
  ``recovery/shift/slow: -2.371 ns, rst_n to u_ingress_fifo.u_write_pointer_sync.q[4]/RESET_B; 1170 of 1269
  endpoints miss``. Under ``test_mode`` each reset reaches its flip-flops straight from the pin, through a reset tree
  of about 5 ns, against a bound of 7.0 ns with 1.2 ns of shift uncertainty. A first fix bounded the resets by the
  shift period less the tester's budget (30 ns), which the sdc check refused in run 10 (``limits/shift:
  set_max_delay: 30 (at most 7)``): the specification's longest bound is 7.0 ns in every mode. The shift mode now
  holds both resets inactive by case analysis, as the test procedure does (specification, Timing); the functional
  mode keeps every reset path timed. Shift setup slack is +4.19 ns after the fix.

Shift-mode hold at scan_in (slack)
  ``hold/shift/fast: -0.027944 ns, scan_in[0] to u_residual_a1_in0.read_data[0]/SCD``. The flow repaired hold only
  under the functional constraints, in which scan_in has no hold check. ``flow/shift_hold.tcl`` now repairs hold
  under the shift constraints in the clock tree, global route and ECO stages. Worst shift hold is +0.076 ns at the
  fast corner after the fix.

Ports without buffers, slew and capacitance (electrical)
  ``port_buffers: 18 ports meet logic with no buffer or pad between``, ``slew: 5 pins over; worst 2.708 ns (at most
  2.507)``, ``capacitance: 12 pins over; worst u_regeneration_tree.tree_sum[25]/Q 426.8 fF (at most 300),
  u_residual_a1_pic1.u_macro/A_DOUT[45] 183.1 fF (at most 64)``. Scan stitching joins scan ports straight to flops,
  and synthesis buffers only some data ports. ``flow/port_buffers.tcl`` gives every signal port but the clocks one
  buffer at its pin. The misses of slew and capacitance appeared only on the extracted wires, so repair keeps a 15%
  margin and a new ECO stage (``flow/eco.tcl``) repairs the routed database on its extracted parasitics. electrical
  passes 19 of 19 items after the fix.

Unlisted crossings (crossings)
  ``unlisted/func: 807 crossings with no [[crossing]] entry``. The configuration now lists the two resets
  (scheme reset, functional mode only), the FIFO's Gray pointers, discard count and out-of-reset flag (synchroniser)
  and the FIFO words (qualified). crossings passes 6 of 6 items.

After these fixes, on the same RTL, slack, electrical and crossings passed (setup +0.273 ns, hold +0.005 ns).

Run 9: the first whole run (commit 5941b88)
-------------------------------------------

22 checks passed; structure, equiv, rtl, gatesim, power, ir and sdc failed. The run took 15 minutes with ``-j 8``.

Outputs merged with their buffers' inputs (structure, equiv, rtl, gatesim, power, ir)
  ``loop: 67 combinational loops ... (hold48301, hold49583, hold50065, port_buffer_63)``, ``drivers: 67 nets with
  drivers that can fight: egr_data[0] ...``, ``outputs: 67 of 67 outputs differ from the synthesised netlist``, and
  in every gate-level bench run ``ERROR at 0.062 us: ing_ready is not low while rst_n is low``. The power and IR
  checks, which run the workload on the final netlist for its activity, stopped at the bench's 3,000 us watchdog.
  The port-buffer script had moved each output port to a new net and left the old one, which the netlist names
  after the port, on the buffer's input, so the written netlist joined the buffer's input and output. The port now
  keeps its own net, and the cells behind it move to the new one. After the fix structure, equiv, gatesim (24 of 24),
  power (133.9 mW on the workload at the typical corner) and ir (0.151% on VDD, 0.139% on VSS) pass.

Reset bound in shift (sdc)
  As above: ``set_max_delay: 30 (at most 7)``.

Clock skew
  The flow's clock report gave 0.634 ns over every clk sink against 0.6 ns. Constraints read in one session add up,
  so after the shift constraints had been read for hold repair, the functional repairs still saw the shift mode's
  scan port budgets under the functional 7.0 ns bound, reported paths of -6.8 ns, and inserted 1,125 buffers
  at global route chasing them. ``flow/shift_hold.tcl`` now takes back what one
  mode sets and the other does not before each read, and the functional slack after a shift read equals that of a
  fresh session (checked on the ECO database of run 9's flow: +0.69 ns setup and +0.13 ns fast hold both ways). With that
  fixed, and no other change to the tree, skew fell to 0.430 ns, register spread to 0.266 ns, and the SRAMs' lead lies at 0.154 to 0.302 ns. The ECO stage can also size up tree
  buffers whose registers all arrive late (``flow/clock_balance.tcl``); on this database it found none to size.

Run 10: the whole run after the fixes (commit 78ee955)
------------------------------------------------------

28 checks passed and rtl failed: ``registers: 1354 of 14782 registers' next states differ from the RTL:
g_lane[0].lane_clear ...``. Of the points that the check could not prove or pair, 822 differing and 321 unpaired
lie in ``u_combiner``, the rest in the egress packer, scheduler, parser and the lanes' clear registers. The check
pairs registers by name, and synthesis keeps these under other names or widths (``only in the RTL:
u_packet_parser.buffer_state[3]``, ``only in the final netlist: u_packet_parser.buffer_state[0][0]``,
``u_combiner.b1_slot[3]``). The flow's equivalence check proves the stitched netlist equal to the RTL with scan_en
held at 0 (``make equivalence``: EQUIVALENT, exit 0, in 13 s), and sign-off's equiv proves the final netlist equal to
the synthesized one.

The whole-run figures of run 10 (``runs/signoff.csv``): setup slack +0.159 ns at 7.548 ns (func, slow), hold slack
+0.076 ns (shift, fast), 63,309 timed endpoints, 19 exceptions, die 5.576 mm2, cell area 1.797 mm2, wire length 7.22 m,
power 133.9 mW.

Run 11: rtl with the recoded registers listed (commit 5f40c95)
--------------------------------------------------------------

The modules whose registers synthesis recodes are listed under ``[[retimed]]``. ``signoff run --only rtl`` then
passed 7 of 7 items in 507 s. Its notes say plainly what that rests on: ``not a full proof: 6595 of 32073 compare
points rest on 20000 random cycles`` and ``behind [[retimed]], and never changed in the random cycles:
g_lane[0].lane_chip_valid ... and 5862 more``. The random cycles leave most of the datapath at its reset values, so
for these registers the proof of the flow's equivalence check, not the random cycles, carries the comparison.
