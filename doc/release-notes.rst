Release notes
=============

Vetchling-MUD is released as commits of this repository. Release 1.0 holds the block ``vetchling`` in two revisions,
the base at 7.548 ns (132.48 MHz) and a second revision at 7.233 ns (138.24 MHz) made by timing ECO rounds on the
base's routed database. Release 1.3 adds the derivative ``vetchling_lanes12``, the same RTL at 12 lanes, and release
1.4 its second revision. Every release from 1.1 on was signed off by one run of ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of its commit, placed beside the project's locked limits, and that run's
record is listed in `Runs <../runs/index.rst>`__. Figures are sign-off's, on its own extraction, unless a row names
another report.

Release 1.9
-----------

Release 1.9 is commit f6968bb, signed off by run 96. It keeps release 1.8's RTL and layouts and adds a bench scene
for a parser fault that no test of release 1.8 could show. The limits and the lock are unchanged.

Sign-off
~~~~~~~~

In run 96 (record `Release 1.9: the buffer order scene <../runs/029-release-run.rst>`__) a clean clone of commit
f6968bb, placed beside the project's locked limits with ``build/`` an empty cache folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` once, without a stop (10,422 s). ``make signoff`` ended with exit 0:

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

The four routed DEFs have the MD5 of release 1.8's. The release leaves the kit's extra DRC rules out, as sign-off
does for a release of over 10,000 cells; on these four layouts sign-off runs of their own found no marker in 862
rules (runs 89, 90, 92 and 93, release 1.8's).

Changes since release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~

- 4b9ab81: the bench scene ``buffer_order``, run as ``+test=overflow+buffer_order`` at 8 and 12 lanes, holds
  egress so that two blocks wait at once, one in each input buffer, in both orders, and checks that every block
  runs and that the STATUS packets come in the order of the SAMPLES packets. No run of release 1.8's bench had both
  buffers waiting, so a packet parser that starts the later of two waiting blocks first passed all of them; the
  scene fails on such a parser and passes on the RTL (record `The buffer order scene
  <../runs/028-buffer-order.rst>`__, run 95). The bench self-test runs the scene on the RTL and on such a copy. The
  interface states the order (section Where requests meet).
- 035ba28: ``make reset-split-eco`` and ``make reset-split-eco-bad`` sweep reset timing on each second revision's
  routed database with ``clk`` at 7.233 ns, and ``make signoff`` runs them; release 1.8's second revisions had been
  swept by hand after its release run (run 94).
- Bench lines and branches: 98.481% and 97.549% at 8 lanes, 98.482% and 97.552% at 12 (run 96), against 98.4% and
  97.3% in run 88.

Release 1.8
-----------

Release 1.8 is commit 09361ac, signed off by run 88. It mends a fault of release 1.7's RTL that gave wrong data
without any report at the ports, and builds the four layouts again from the mended RTL. The limits and the lock are
unchanged.

Sign-off
~~~~~~~~

In run 88 (record `Release 1.8: the short core reset mend's four layouts <../runs/027-release-run.rst>`__) a clean
clone of commit 09361ac, placed beside the project's locked limits with ``build/`` an empty cache folder, ran ``make
signoff SIGNOFF_FLAGS=--release`` once, without a stop (11,489 s). ``make signoff`` ended with exit 0:

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

The release leaves the kit's extra DRC rules out, as sign-off does for a release of over 10,000 cells; sign-off runs
of their own on all four layouts (runs 89, 90, 92 and 93, same DEF MD5) found no marker in 862 rules.

Changes since release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

- 08ba163: the core reset clears the ingress FIFO's write pointer at once as well as through its aligned
  ``ing_clk`` copy, so that a core reset shorter than about two ``ing_clk`` cycles no longer lets the read side
  replay up to 32 old beats as new packets (interface, section Resets; specification, section Clocks and modes).
- 358b380: the bench scene ``short_core_reset``, run as ``+test=core_reset+short_core_reset``, sweeps a core reset
  pulse from 0.3 ns to three ``ing_clk`` cycles at 8 and 12 lanes; it fails on release 1.7's RTL and passes on the
  mended RTL.
- 0b3a864: the gate-enable check walks through delay cells instead of taking them for latches.
- 41a17c5: ``sg13g2_buf_4`` drives every cluster of registers in the clock tree; with the tree builder's own leaf
  sizing the base built from commit 08ba163 came to 920.53 pJ a cycle, over its bound of 920.
- fd797fe and 2268559: ECO caps of 2,995 and 3,655 instances, 3% of the new first revisions' counts.

The four layouts of commit 41a17c5 and their records are in `A short core reset, the clock tree's leaves, and the
four layouts again <../runs/026-short-core-reset.rst>`__.

Release 1.7
-----------

Release 1.7 is commit b32e368, signed off by run 74. It mends three faults of release 1.6's RTL that gave wrong data without any report at the ports, and builds
the four layouts again from the mended RTL. The limits and the lock are unchanged.

Sign-off
~~~~~~~~

In run 74 (record `Release 1.7: the mended RTL's four layouts <../runs/025-release-run.rst>`__) a clean clone of
commit b32e368, placed beside the project's locked limits with ``build/`` an empty cache folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` once, without a stop (14,869 s). ``make signoff`` ended with exit 0:

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

The release leaves the kit's extra DRC rules out, as sign-off does for a release of over 10,000 cells; a sign-off run
of its own on the base's layout (run 75, same DEF MD5) found no marker in 862 rules. The other three layouts were not
run with the extra rules.

Changes since release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

- 6199794 and 7a1e036: a TABLE write to the slot that a user points to starts that user's crossing symbols afresh
  (specification, section Block convention); a block whose last beat the parser has taken keeps its last sample
  word through an ingress reset; each reset's copy in the other clock domain asserts and releases just after that
  clock's edges, through three stages whose first the pin clears, with ``ing_ready`` and the read side's
  out-of-reset flag still cleared at once; the write pointer and the discarded-packet count enter ``clk`` through
  three stages (interface, section Resets; specification, section Clocks and modes). ``ing_ready`` still rises on
  the fifth ``ing_clk`` edge after a release.
- a0a99da and 40bfdda: the bench's model follows the new carry rule, and two scenes that fail on release 1.6 run in
  the config and ingress reset runs; the reset-release monitor follows the interface's new rule.
- cfbe920: ``make reset-split``, a timed gate-level sweep of each reset's fall against a capture in the other
  domain on the routed netlist, with its bad input; it is among the project checks of ``make signoff``.
- 5b4a3db: spare plans of 69 and 81 islands, the counts that the new netlists need for reach; ECO caps 2,978 and
  3,650.
- c8b0c04: sign-off times the port budgets from the registers' mean on its own extraction, as the specification
  states them; the hand-off views keep the reference register chosen on the flow's extraction.
- 717a794: the equivalence checks' bad runs accept a proof that names the differing points in the changed gate's
  fan-out, or a clock gate among the unpaired registers.
- Documents: false sentences and open questions of the specification and the interface answered, and the
  integration notes' figures taken from the present layouts.

Open
~~~~

- Three SRAM clock pins of the base (and its frozen second revision) lead by 0.178 to 0.187 ns, under the 0.20 ns
  target; the derivative's are all inside it.
- The extra DRC rules stay outside the release run (pending row with a 'tool:' reason).

Release 1.6
-----------

Release 1.6 is commit 21fcd94, signed off by run 62. It is the last change of the base layers before a metal-only
stepping: both tops carry spare cells, the stage scheduler's dead register is gone, and the four layouts are built
again. The limits and the lock are unchanged.

Sign-off
~~~~~~~~

In run 62 (record `Release 1.6: spare cells and the four layouts again <../runs/023-release-run.rst>`__) a clean
clone of commit 21fcd94, placed beside the project's locked limits with ``build/`` an empty cache folder, ran ``make
signoff SIGNOFF_FLAGS=--release`` once, without a stop (7,479 s). ``make signoff`` ended with exit 0:

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

The release leaves the kit's extra DRC rules out, as sign-off does for a release of over 10,000 cells; they ran in
sign-off runs of their own on the same layouts (runs 58 to 61, same DEF MD5 as the release's): no marker on any of
the four (runs 58 to 61, 862 rules in nine decks each).

Changes since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- c4b5f8b removes the stage scheduler's ``finger_on[0]`` and ``finger_lane[0]``, written and never read; the
  derivative's size report passes its cross-check (both size reports pass, 79,731 and 98,557 cells on the netlists of commit 83c895b).
- 9c7d202, ff46c39, a02dca4 and d414703 add spare islands in a stage after the first global placement: 66 islands of
  16 cells on the base (1,056 cells, 132 scan flip-flops on ``clk``, the core reset and the chains) and 80 on the
  derivative (1,280, 160), the spare report and its bad run, and the islands in the layout pictures. The ECO caps are
  3% of each first revision's placed instances without fill and spares: 2,928 and 3,591.
- 83c895b and 494651f make each reset synchronizer's test bypass a multiplexer cell kept as placed, so that
  ``test_mode``'s case analysis cuts the reset pins from the reset trees in both tops; the derivative's netlist of
  c4b5f8b had failed the crossings check on it.
- de1d015 times the nets that route repair changes on placement estimates instead of their stale extraction; the
  derivative's scan hold miss of 6 ps is gone.
- fc69dda runs the routed SRAM clock feed trials on the base too: its 20 SRAM clock pins now lead the registers'
  mean by 0.204 to 0.247 ns, inside the design target, and the base's two pending rows for the lead are removed.
- 8dfdb1b lets the integration check and the power report take the spares' open outputs and names.

Open
~~~~

- One SRAM clock pin of the derivative (and its frozen second revision) leads by 0.183 ns, under the 0.20 ns target.
- The extra DRC rules stay outside the release run (pending row with a 'tool:' reason).
- The release's bench leaves the base's mutant 18 alive (27 of 30, over the bar); commit 9fb8709, after the release,
  adds the scene that catches it.

Release 1.5 at commit 49f71a0, in a clean clone beside the present locked limits, gives ``LOCK PASS`` (checked after
release 1.5).

Release 1.5
-----------

Release 1.5 is commit 49f71a0, signed off by run 49. Every configuration asks for the kit's main and extra DRC rules,
and the two pairs of regeneration SRAMs no longer abut, which those rules required.

Sign-off
~~~~~~~~

In run 49 (record `Release 1.5: four configurations on the new floorplan <../runs/020-release-run.rst>`__) a clean
clone, placed beside the project's locked limits with ``build/`` an empty cache folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` once, without a stop (7,925 s). ``make signoff`` ended with exit 0:

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

Every project check passed on the four routed netlists and failed on its bad inputs as it should. Sign-off ran the
main DRC rules alone at release, with the note that a release of over 10,000 cells leaves the extra rules out,
whatever the configuration asks. The extra rules ran in sign-off runs without ``--release`` on the same layouts of
the base (run 46) and the derivative (run 50), and found nothing, and a run on the second revisions (run 51) was
stopped for memory. The item stays open in ``signoff/pending`` with a reason that starts with 'tool:'.

Changes
~~~~~~~

- Every configuration sets ``extra_rules = true``. On release 1.4's layouts the rules found 2,070 Metal2 spacing
  markers and 8 NWell markers where the north and south regeneration SRAMs of each pair abutted (`record
  <../runs/019-full-rule-deck.rst>`__). The north macro of each pair now stands 2.665 um higher, on the next row line,
  and the main and extra rules find no marker on the base (run 46) or the derivative (run 50). The second revisions
  were not checked with the extra rules.
- The route-repair stage repairs setup by sizing and pin swaps alone, since a net that it buffered had no wires in
  the extraction, and one of the derivative's then drove 321 fF against a limit of 300 fF.
- The synthesized netlists are byte for byte release 1.4's. Every routed DEF changed: the base's setup at 7.548 ns
  is +0.920 ns (+0.640 ns in release 1.4), and the ECO rounds changed 74 cells of the base's second revision and 68
  of the derivative's. The ECO caps stand as counted on the layouts of releases 1.2 and 1.3 (2,937 and 3,582); 3% of
  the present first revisions' placed instances without filler is 2,966 and 3,579.
- The testbench checks every STATUS cycle count against the schedule that the specification now gives (section
  Cycle budget): exactly for a block without voice users, from below for voice groups. The two mutation survivors at
  12 lanes that a run was thought able to see are argued on every reachable state (verification document, Survivors
  at 12 lanes). The mutant scores are unchanged: 28 of 30 and 20 of 20 for the base, 26 of 30 and 15 of 20 for the
  derivative.
- ``make signoff`` builds, checks and signs off the base and the derivative side by side, with six jobs a sign-off.
  The README was shortened, and the make targets moved to ``doc/build.rst``.

Release 1.4 at commit b8c9e3e still passes the present lock check: ``signoff lock`` in a clean clone of b8c9e3e
beside the locked limits printed ``LOCK PASS`` (0 of 2 locked files missing or changed).

Rebuilding
~~~~~~~~~~

``git checkout 49f71a0`` in a clean clone beside the locked limits, then ``make signoff SIGNOFF_FLAGS=--release``.

Release 1.4
-----------

Release 1.4 is commit b8c9e3e, signed off by run 44. It adds the derivative's second revision,
``vetchling_lanes12_eco``, at 138.24 MHz.

Sign-off
~~~~~~~~

In run 44 (record `Release 1.4: four configurations from a clean clone <../runs/018-release-run.rst>`__) a clean
clone, placed beside the project's locked limits with ``build/`` an empty cache folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` once, without a stop (11,292 s on 8 threads). ``make signoff`` ended with exit 0:

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``
- ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults``

Every project check passed on the four routed netlists and failed on its bad inputs as it should. An earlier attempt
at commit 0c1a3a4 (run 43) was stopped after it had signed off the derivative's second revision before building it;
the record says why.

Changes
~~~~~~~

The synthesized netlists of the base and the derivative and the routed DEFs of the base, its second revision and the
derivative are byte for byte release 1.3's (MD5). The derivative's second revision is one ECO round of sizing on the
derivative's routed database of release 1.3 (`record <../runs/017-derivative-eco-rounds.rst>`__): 50 of the 3,582
instances that the cap allows were changed, setup at 7.233 ns went from +0.08 ns to +0.51 ns in the flow's report,
and sign-off reads +0.525 ns of setup, +0.099 ns of hold, 0.145% of static drop and 1,022.4 pJ per core cycle. Its
hand-off views are in ``views/vetchling_lanes12_eco/``. The derivative's outline goal (at most 6,206,000 um2) is now
among its locked limits. A second revision's routed netlist is also proved equal to its first's
(``make equivalence-revisions``), for the base as for the derivative.

Rebuilding
~~~~~~~~~~

``git checkout b8c9e3e`` in a clean clone beside the locked limits, then ``make signoff SIGNOFF_FLAGS=--release``.

Release 1.3
-----------

Release 1.3 is commit dccfdd2, signed off by run 41.

Sign-off
~~~~~~~~

In run 41 (record `Release 1.3: both revisions and the derivative at 12 lanes from a clean clone
<../runs/016-release-run.rst>`__) a clean clone, placed beside the project's locked limits with ``build/`` an empty
cache folder, ran ``make signoff SIGNOFF_FLAGS=--release`` once, without a stop (7,239 s on 8 threads). It built the
base, the second revision and the derivative, signed off all three with the release bars and ran the project's
checks on the three routed netlists. ``make signoff`` ended with exit 0:

- base, ``signoff/vetchling.toml``: ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- second revision, ``signoff/vetchling_eco.toml``: ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels,
  faults``
- derivative, ``signoff/vetchling_lanes12.toml``: ``SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable:
  frozen, levels, faults``

The three record checks passed against ``runs/signoff.csv`` (runs 35, 36 and 39). Every project check passed on the
three routed netlists and failed on its bad inputs as it should (`run 41's project checks
<../runs/excerpts/run41-project-checks.txt>`__). The base's lock check had two items where release 1.2's had three,
since the bench is no longer locked.

Changes
~~~~~~~

The base's synthesized netlist and both revisions' routed DEFs are byte for byte release 1.2's, so the base and
second revision are release 1.2's design. The second revision signed off at 7.233 ns with +0.730 ns of setup and
+0.079 ns of hold, 35 instances changed of the cap of 2,937, and 884.3 pJ per core cycle. The commits after dccfdd2
change documents, pictures and records only.

Release 1.3 adds the derivative with its hand-off views in ``views/vetchling_lanes12/``. Its record is `Derivative
at 12 lanes: first synthesis, floorplan, trial tree and closure <../runs/015-derivative-lanes12.rst>`__, and its
routed layout is drawn in `the derivative's layout picture <images/vetchling_lanes12_layout.png>`__. Its figures in
run 41 equal those of run 39 on the working build (``signoff run ... --record``, `run 39's sign-off
<../runs/excerpts/run39-signoff.txt>`__), which recorded them in ``runs/signoff.csv``.

=================================================== ============================== ==============================
Figure (sign-off, runs 39 and 41)                   ``vetchling_lanes12``          ``vetchling`` (runs 37 and 41)
=================================================== ============================== ==============================
full load within a block (at most 8,192 cycles)     6,572 cycles, 3 high-rate and  7,752 cycles, 3 and 18
                                                    20 voice users
cells at synthesis without the SRAMs, registers     98,591, 18,151 (planned        80,321, 14,798
                                                    99,000)
die, utilization at the floorplan                   3144.96 x 1973.16 um, 52.0%    2979.84 x 1871.10 um, 51.4%
setup at 7.548 ns, hold                             +0.455 ns, +0.101 ns           +0.640 ns, +0.079 ns
insertion (flow's clock report), skew by sign-off   2.543 ns, 0.401 ns             2.305 ns, 0.306 ns
SRAM clock lead (design target 0.20 to 0.25 ns)     0.197 to 0.243 ns, 2 of 20     0.194 to 0.260 ns, 4 outside
                                                    pins outside
static IR drop, worst rail                          0.140%                         0.107%
power and energy per core cycle, typical            135.88 mW, 1,025.6 pJ          117.51 mW, 887.0 pJ
                                                    (recorded, no bound)
=================================================== ============================== ==============================

The derivative's hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, the SDC of each mode, the pin
order) carry the cell name ``vetchling_lanes12``, with every pin on the base's edge, layer and order. The integration
notes give its pins, clock arrivals, power feed and views (section Derivative at 12 lanes). In run 40,
``make TOP=vetchling_lanes12 power-report`` gave 136.12 mW at the typical corner, and ``power-corners`` 112.81 mW at
the slow and 167.56 mW at the fast corner.

Three items stayed open at release. The SRAM clock lead stayed outside its design target at 4 of 20 pins of the
base and 2 of 20 of the derivative, the derivative's size report missed its cross-check by one dead register, and
the derivative met its mutant bars at exactly 26 of 30 and 15 of 20.

Rebuilding
~~~~~~~~~~

``git checkout dccfdd2`` in a clean clone beside the locked limits, then ``make signoff SIGNOFF_FLAGS=--release``,
rebuilds the three configurations and signs them off. Its copy of the derivative's limits
(``signoff/vetchling_lanes12.limits.toml``) lacks the outline goal (``die_area_um2`` at most 6,206,000 um2) that the
lock now holds, so under the present lock its lock check fails.

Release 1.2
-----------

Release 1.2 is commit 84c1d0d, signed off by run 37.

Sign-off
~~~~~~~~

In run 37 (record `Release 1.2: both revisions from a clean clone <../runs/014-release-run.rst>`__) a clean clone,
placed beside the project's locked limits with ``build/`` an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--release`` once (4,284 s on 8 threads). It built both revisions, signed them off with
the release bars and ran the project's checks on both routed netlists. ``make signoff`` ended with exit 0:

- base, ``signoff/vetchling.toml``: ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- second revision, ``signoff/vetchling_eco.toml``: ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels,
  faults``

Both record checks passed against ``runs/signoff.csv`` (runs 35 and 36), and the routed DEFs of both revisions are
byte for byte those of runs 33 and 34. Every project check passed on both routed netlists, and each failed on its bad
inputs as it should: scan shift and the four-state reset check with their self-tests, the clock report, the frozen
grid, the integration check, the gate-enable check and the equivalence chain with ``test_mode`` free. One target
stayed open, the SRAM clock lead at 4 of 20 pins. The commits after 84c1d0d change documents, pictures and records,
and the power report's column labels, which ``make signoff`` does not run.

Changes
~~~~~~~

Release 1.2 corrects three faults of release 1.1's hand-off, with the same function, outline, pins, SRAM places,
supply grid, limits and energy goal (record `Release 1.2: hand-off corrections
<../runs/013-handoff-corrections.rst>`__):

- Integration check. Every port budget of a revision counts from one reference register, chosen once on the routed
  database by a rule that the integration notes state, and read by the constraints, the flow's report, the handed
  SDC and sign-off alike. The flow's report, which the check compares the handed views with, now runs in OpenSTA, as
  sign-off's timing does. All 12 figures of each revision agree to the 0.1 ps printed, with the same reference pins.
- Capture under ``test_mode``. The 365 clock gates that synthesis adds take ``scan_en`` alone on their test enable,
  so in capture each follows its enable as the RTL's hold multiplexer does. Every such enable comes from scan
  flip-flops and ports (``make gate-enables``). Both proofs of the equivalence chain leave ``test_mode`` free for
  both routed netlists, and the proof fails, as it should, on a netlist whose synthesized gates take ``test_mode``.
- SRAM clock lead. Feeds are tried with every buffer size at the tree stage and fed again after global and detailed
  route. Sixteen of the 20 SRAM clock pins lie in the design target of 0.20 to 0.25 ns, and four stay 2 to 10 ps
  outside it.

=================================================== ============================== ==============================
Figure                                              Release 1.1 (run 32)           Release 1.2 (run 37)
=================================================== ============================== ==============================
``make signoff`` exit                               2 (integration check)          0
integration check, func setup, typical corner       +24.5 ps base, +8.1 ps second  0.0 ps both
(handed minus flow)
integration check, func setup, fast corner          +53.9 ps base, +53.5 ps second 0.0 ps both
integration check, every other figure               within 1.3 ps                  0.0 ps
test enable of synthesis's 365 gates                ``scan_en`` OR ``test_mode``   ``scan_en``
RTL and routed-netlist proofs                       ``scan_en`` and ``test_mode``  ``scan_en`` at 0,
                                                    at 0                           ``test_mode`` free
SRAM clock lead (target 0.20 to 0.25 ns)            0.203 to 0.283 ns, 2 of 20     0.194 to 0.260 ns, 4 of 20
                                                    pins outside                   pins outside
setup slack, base / second (ns)                     +0.620 / +0.550                +0.640 / +0.730
hold slack (ns)                                     +0.111                         +0.079
energy per core cycle, base / second (pJ, goal 920) 889.2 / 886.6                  887.0 / 884.3
static IR drop, worst rail, base / second           0.100% / 0.105%                0.107% / 0.112%
ECO changes / cap                                   36 / 2,966                     35 / 2,937
=================================================== ============================== ==============================

Rebuilding
~~~~~~~~~~

``git checkout 84c1d0d`` in a clean clone beside the locked limits, then ``make signoff SIGNOFF_FLAGS=--release``,
rebuilds and signs off both revisions as run 37 did. That has not been repeated under the present lock, in which the
bench is no longer locked, so its lock check may differ from run 37's.

Release 1.1
-----------

Release 1.1 is commit c247010, signed off by run 32.

Sign-off
~~~~~~~~

In run 32 (record `Release 1.1: both revisions from a clean clone <../runs/012-release-run.rst>`__) a clean clone,
placed beside the project's locked limits with ``build/`` a link to an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--release`` once (3,737 s on 8 threads). It built both revisions, signed them off with
the release bars and ran the project's checks. Both configurations passed, and their figures lie within the record's
tolerance of ``runs/signoff.csv``:

- base, ``signoff/vetchling.toml``: ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- second revision, ``signoff/vetchling_eco.toml``: ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels,
  faults``

``make integration-check`` failed on both revisions, so ``make signoff`` ended with exit 2. In each, the handed SDC's
worst functional setup slack at the typical corner (+24.5 ps in the base, +8.1 ps in the second revision) and at the
fast corner (+53.9 ps, +53.5 ps) lies over the 5 ps bound from the flow's. The other project checks passed: the scan
shift of all 16 chains, the four-state reset check, the clock report, the frozen-grid check, the integration check's
bad-input runs and the equivalence chain of each revision. The routed DEFs of both revisions are byte for byte those
of runs 30 and 31. The commits after c247010 change documents, pictures and records only.

Changes
~~~~~~~

Release 1.1 meets the goal of at most 920 pJ per core cycle in both revisions, with release 1.0's function, outline,
pins, SRAM places, power grid and limits (record `Release 1.1: clock power <../runs/011-clock-power.rst>`__):

- Synthesis gates the clock of 2,662 register bits with 365 test-enabled gates, so the gated registers lose their
  hold multiplexer and the synthesized cells drop from 85,138 to 80,321.
- The clock tree's tap feeds four ``buf_16`` branches placed at the centroids of the quarters of its loads, and gate
  copies group registers by nearest neighbours within 8 registers and 150 um.
- The floorplan fixes every pin where release 1.0 had it.
- The second revision is one ECO round with 36 changes, against a cap of 2,966.

At release, the integration check failed as above, the SRAM clock pins led the registers' mean by up to 0.283 ns
(over the design target's 0.25 ns), capture under ``test_mode`` was not proved equal to the RTL for the gated
registers, and mutants 22 and 26 survived. Release 1.2 takes up the first three.

=================================================== ============================== ==============================
Figure                                              Release 1.0 (run 27)           Release 1.1 (run 32)
=================================================== ============================== ==============================
``make signoff`` exit                               0                              2 (integration check)
power on the workload, typical, base / second (mW)  136.0 / 141.5                  117.81 / 122.57
energy per core cycle, base / second (pJ, goal 920) 1,026 / 1,024                  889.2 / 886.6
setup slack, base / second (ns)                     +0.731 / +0.688                +0.620 / +0.550
hold slack (ns)                                     +0.079                         +0.111
synthesized cells                                   85,138                         80,321
ECO changes / cap                                   133 / 3,108                    36 / 2,966
=================================================== ============================== ==============================

Rebuilding
~~~~~~~~~~

``git checkout c247010`` in a clean clone beside the locked limits, then ``make signoff SIGNOFF_FLAGS=--release``,
rebuilds both revisions and signs them off as in run 32. Its ``make signoff`` ends with exit 2 on its integration
check.

Release 1.0
-----------

Release 1.0 is commit b711f11, signed off by run 27.

Sign-off
~~~~~~~~

Run 27 (record `Release 1.0: both revisions from a clean clone <../runs/010-release-run.rst>`__) ran in a clean clone
of commit 0f7f68e, placed beside the project's locked limits with ``build/`` a link to an empty cache folder. It ran
``make route eco handoff handoff-eco`` there, which built both revisions from the committed files (673 s on 8
threads). Commit b711f11 changes ``runs/signoff.csv`` and ``doc/integration.rst`` alone. The clone then took that
commit and ran ``make signoff SIGNOFF_FLAGS=--release``. Make found every stage up to date and went on to both
sign-off runs and the project's checks (3,173 s). ``make signoff`` ended with exit 0:

- base, ``signoff/vetchling.toml``: ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- second revision, ``signoff/vetchling_eco.toml``: ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels,
  faults``

Every project check passed on both routed netlists, among them the integration check of both revisions' handed views
and the proofs of the equivalence chain.

Before it, run 12 (record `Base revision from a clean checkout, and RTL freeze <../runs/006-release-run.rst>`__) was
the first ``make signoff`` from a clean checkout, at commit 5f40c95, of the base alone:
``SIGNOFF PASS vetchling: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``. Lock was not
applicable, since no locked files stood beside that checkout.

Contents
~~~~~~~~

Release 1.0 holds the RTL of commit dd18ad3 at ``LANES`` = 8. Synthesis names its registers as sign-off's reading
of the RTL does, so the rtl check needs no ``[[retimed]]`` entry, and the routed netlist is proved equal to the RTL
through the stitched netlist (record `Register names, the rtl check and the proof to the routed netlist
<../runs/008-equivalence-chain.rst>`__). The die is the 2979.84 x 1871.10 um outline that the specification fixes,
which the floorplan stage takes since commit 8455a0e. The second revision is one ECO round of sizing and pin swaps
on the base's routed database, with the clock tree kept whole (record `Second revision: ECO rounds to 138.24 MHz
<../runs/009-eco-rounds.rst>`__).

==================================== ============================== ===================================
Figure (run 27)                      Base, 7.548 ns                 Second revision, 7.233 ns
==================================== ============================== ===================================
setup slack, func, slow              +0.731 ns                      +0.688 ns
hold slack, worst                    +0.079 ns (shift, fast)        +0.079 ns (shift, fast)
clk insertion delay, clock report    2.397 ns                       2.396 ns
clk skew over every sink             0.388 ns (0.265 by sign-off)   0.382 ns (0.265 by sign-off)
SRAM clock lead, clock report        0.167 to 0.245 ns              0.167 to 0.239 ns
static IR drop, worst rail           0.120%                         0.125%
power on the workload, typical       136.0 mW                       141.5 mW
cells changed from the base          none                           133 (92 resized, 41 of them also
                                                                    moved), cap 3,108
==================================== ============================== ===================================

Rebuilding
~~~~~~~~~~

``git checkout b711f11`` in a clean clone beside the locked limits, then ``make signoff SIGNOFF_FLAGS=--release``,
rebuilds both revisions. Its configuration includes the limits of its day, so under the present lock its lock check
fails and its energy of 1,026 pJ per cycle misses the goal.
