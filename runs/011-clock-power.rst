Release 1.1: clock power
========================

Release 1.0 drew 136.0 mW in the base at 7.548 ns and 141.5 mW in the second revision at 7.233 ns on the sustained
workload at the typical corner, 1,026 and 1,024 pJ per core cycle. The goal of release 1.1 is at most 920 pJ per
core cycle in both, with the same function, outline, pins, SRAM places, power grid and limits. Runs 28 to 31 below
were made at the commits named, on this machine, with ``THREADS=8``.

Power report
------------

``make power-report`` simulates ``+test=workload +seed=1`` on the routed netlist, annotates every net of its SAIF and
evaluates power per instance in OpenSTA, then splits it by group, unit and register enable. On release 1.0, rebuilt
from commit fe9c13d, it reads 136.24 mW in the base and 141.80 mW in the second revision, within 0.2% of sign-off's
figures. A first version ran the analysis in the layout tool, whose ``report_power`` gave each flip-flop about
2.5 uW less at its clock pin (113.8 mW for the base), so the analysis moved to OpenSTA. ``make power-report-bad``
was seen to fail on a missing activity file, in the analysis and in the grouping, and on a truncated power table.

Release 1.0, base, typical corner, by group:

=========================== ======= ======== =====
Group                       Cells   mW       Share
=========================== ======= ======== =====
register clock pins         14,798  47.37    35%
register data               14,798  16.99    12%
clock buffers               2,882   28.96    21%
clock gates                 1,521   4.54     3%
SRAMs                       16      23.70    17%
data buffers and inverters  22,784  4.85     4%
other logic                 61,631  9.83     7%
=========================== ======= ======== =====

Of the 14,798 registers, 7,048 sat behind the RTL's 74 gates and 5,492 ran free. 2,396 held through an a22oi
multiplexer (the form that synthesis gives a hold) on 546 select nets that loaded them in 1.2% of the run. Another
2,256 were enable flip-flops in synthesis's naming whose hold the report's two forms do not match.

Clock gating in synthesis
-------------------------

Synthesis's clock gating first took no enable at all. Four set-ups of the final pass, whose SEQ-011 lines stand in
``tools/excerpts/clock-gating-synthesis.txt``, found two causes. A register list for ``-like`` keeps each listed
register with its multiplexer, and the core resets, which come through ``reset_sync``'s test bypass from a bounded
``rst_n`` and a ``test_mode`` under case analysis, are no timed reset to synthesis. The final pass now lists only the
rows of the arrays that the draft run names, names ``rst_n`` and ``ing_rst_n`` as resets and times them and the test
controls as inputs. It reads no activity, since its replay would tick ``ing_clk`` at the core rate and leave the
core idle. The gating set is four to eight registers behind each gate, none behind the RTL's gates, and no enable
that a 0.905 ns gate check at 7.548 ns finds late, which is a 0.6 ns check at 7.233 ns (commit ab65d6c):

=========================== ============================================================================
Result                      Figure
=========================== ============================================================================
gates                       365 test-enabled gates (``sg13g2_slgcp_1``) for 2,662 register bits
left out                    211 bits in sets under four, 32 bits with a late enable
units                       combiner 1,390 bits, egress packer 784, stage scheduler 531, others the rest
cells                       80,337 (release 1.0: 85,138), since the gated registers lose their multiplexer
=========================== ============================================================================

The packet parser (828 registers) and the ingress FIFO (952) stay ungated. The parser's asynchronous reset is the
AND of the core and ingress resets, which synthesis does not take as a reset, and the FIFO's words are read by
``clk`` under the crossing bound, an exception. Both would need an RTL change, which the report did not show to be
needed for the goal. Scan insertion puts the new gates' test enable on the RTL gates' net of ``scan_en`` or
``test_mode`` (commit 49edfd4).

With these gates and the release 1.0 tree (run 28, commit 5661be3 with the routed base of that commit), the report
read 119.89 mW and 904.9 pJ per cycle, and ``signoff run --only power,slack,goals`` read 902.78 pJ, which meets the
goal. Skew was 0.493 ns and the setup slack at 7.233 ns +0.40 ns.

Clock tree
----------

In release 1.0 the tree builder spent its top four levels halving the whole core from the tap, every gate copy had a
buffer behind it, and registers sat 7 to 9 cells below the tap. 470 of the 1,521 gate instances drove one or two
registers, because a group over 150 um was halved at its median even when most of it lay together. The tap now
feeds four ``buf_16`` branches placed at the centroids of the quarters of its loads, and gate copies grow from the
furthest register by nearest neighbours within the same 8 registers and 150 um (commit 838a4da). The builder's own
options (``-max_slew``, ``-distance_between_buffers``, ``-root_buf``), gates driving their registers with no buffer
(slew over 0.15 ns with the only gate size there is), larger spans and own trunks with ``-clk_nets`` were tried at the
tree stage and gave more buffers, more power or unbalanced branches. Grouping without branches met every limit at
the tree stage and missed skew once routed (0.721 ns), so every variant was judged through the routed database.

Pins
----

The pin placer follows the netlist, and the gated netlist moved 124 of 156 pins. The floorplan now fixes every pin
where release 1.0 had it (``flow/pin_places.txt``, commit 9cde75c), and all 156 have release 1.0's layer, shape and
place. ``scripts/check_frozen_grid``, run with release 1.0's final DEF (rebuilt from commit fe9c13d) as the base and
release 1.1's as the revision, finds the 16 SRAMs in their places and all 96,650 lines of supply wiring equal.

Result
------

Run 29 (commit dc4b848) built both revisions again. The second revision's first round took setup at 7.233 ns from
+0.22 ns to +0.55 ns with 36 changes (34 resized, 2 of them moved), against a cap of 2,966, which is 3% of the gated
base's 98,875 placed instances without filler. Runs 30 and 31 are the whole sign-off of each revision with
``--record``. Run 30 passed. Run 31 failed two checks. Its rebuilt check ran before the new views had been copied
into the clone it ran from, and its rtl check stopped because nothing behind ``[[retimed]]`` changed in the random
cycles: the second revision's configuration still listed the combiner, packer, scheduler and parser there, which
the base's had dropped with the register naming of release 1.0. The entry was removed, as in the base, and the
release run checks both again.

======================================= ================ ================ ================ ================
Figure                                  1.0 base         1.1 base         1.0 second       1.1 second
======================================= ================ ================ ================ ================
sign-off power (mW)                     135.98           117.81           141.51           122.57
sign-off energy per cycle (pJ)          1,026.4          889.3            1,023.5          886.6
power report, typical (mW)              136.24           118.07           141.80           122.85
power report, slow / fast corner (mW)   not run          97.76 / 145.80   not run          101.71 / 151.71
register clock pins (mW)                47.37            35.48            49.31            36.90
clock buffers (mW)                      28.96            23.63            30.15            24.60
clock gates (mW)                        4.54             4.36             4.74             4.55
clock buffers, gate instances           2,882, 1,521     2,702, 1,549     2,882, 1,521     2,702, 1,549
insertion, skew at slow (ns)            2.397, 0.388     2.244, 0.436     as the base      2.246, 0.435
SRAM lead over the registers (ns)       0.167 to 0.245   0.203 to 0.283   as the base      0.203 to 0.283
setup slack, sign-off (ns)              +0.731           +0.620           +0.688           +0.550
hold slack, sign-off (ns)               +0.079           +0.111           +0.079           +0.111
worst gate enable at 7.233 ns (ns)      not reported     +0.78            not reported     +0.78
synthesized cells                       85,138           80,321           85,138           80,321
======================================= ================ ================ ================ ================

The register clock pins and the clock buffers give back 16.8 mW of the base's 18.2 mW. The SRAMs draw the same
23.70 mW: their models give no energy to an enabled port without an access, so their clocks were left ungated.

What failed or was left open
----------------------------

- ``make integration-check`` fails on both revisions at the typical and fast corners: the handed SDC's worst setup
  slack is 8 to 54 ps above the flow's, against a bound of 5 ps (slow corner and shift mode within 1.3 ps). The worst paths there are the egress outputs, whose budget counts from one reference register's
  clock. The flow's report, one corner a session, takes the register nearest that corner's mean (at the typical
  corner ``u_combiner.record_sum[3][13]``), while the handed SDC names one register for all three corners
  (``u_egress_packer.read_pointer[1]``, behind a synthesized gate). Both arrive within 1 ps of the mean midway
  between early and late, but the output check takes the early arrival and the common-path credit shared with the
  launching register, and these differ between the two registers. In release 1.0 the worst paths at these corners
  were internal, so the budgets' reference never decided the figure. Setup slack there is above 2.6 ns, so the
  chip is not at risk, but the check stands failed and listed.
- The SRAM clock pins lead the registers' mean by up to 0.283 ns, over the 0.25 ns of the design target (a target,
  not a limit). Hold into the SRAMs is met with 0.11 ns at the fast corner.
- Capture under ``test_mode`` is no longer proved equal to the RTL for the gated registers (tools/README.rst,
  Equivalence). ``make equivalence-test-mode-bad`` shows the proof fail there.
- Mutants 22 and 26 still survive, as in release 1.0.
