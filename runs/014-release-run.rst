Release 1.2: both revisions from a clean clone
==============================================

Run 37 ran ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone of commit 84c1d0d, made in an empty folder
beside the project's locked limits, with its build folder on a local disk (``build/`` a link to an empty cache
folder). Make built both revisions from the committed files, signed off both configurations with the release bars and
ran the project's checks on both routed netlists, in 4,284 s on 8 threads. ``make signoff`` ended with exit 0. The
commits after 84c1d0d change documents, pictures and records, and the column labels of the power report, which
``make signoff`` does not run.

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``

Both record checks passed against ``runs/signoff.csv`` (runs 35 and 36), and the routed DEFs of both revisions are
byte for byte those of runs 33 and 34 (same MD5), so the figures that the documents take from those builds hold for
the release. The SRAM-lead row of ``signoff/pending`` is the project's own, which the release bars let stand.

Before and after
----------------

Release 1.1 is run 32 (commit c247010); release 1.2 is run 37, with the flow's and the project's figures from its
builds, which equal those of runs 33 and 34.

=================================================== ========================== ==========================
Figure                                              Release 1.1                Release 1.2
=================================================== ========================== ==========================
``make signoff`` exit                               2 (integration check)      0
integration check, func setup, typical corner       +24.5 ps base, +8.1 ps     0.0 ps both
(handed minus flow)                                 second
integration check, func setup, fast corner          +53.9 ps base, +53.5 ps    0.0 ps both
                                                    second
integration check, every other figure               within 1.3 ps              0.0 ps
reference register of the port budgets              one per corner in the      one per revision, named by
                                                    flow, one in the SDC       ``reference_pins.tcl``
RTL proof                                           ``scan_en`` and            ``scan_en`` at 0,
                                                    ``test_mode`` at 0         ``test_mode`` free
routed-netlist proof                                ``scan_en`` and            ``scan_en`` at 0,
                                                    ``test_mode`` at 0         ``test_mode`` free
test enable of synthesis's 365 gates                ``scan_en`` OR             ``scan_en``
                                                    ``test_mode``
SRAM clock lead (target 0.20 to 0.25 ns)            0.203 to 0.283 ns, 2 of    0.194 to 0.260 ns, 4 of
                                                    20 pins outside            20 pins outside
setup slack, sign-off, base / second (ns)           +0.620 / +0.550            +0.640 / +0.730
hold slack, sign-off (ns)                           +0.111                     +0.079
clock skew, sign-off (ns)                           0.307 / 0.306              0.306 / 0.306
power, sign-off, base / second (mW)                 117.81 / 122.57            117.51 / 122.26
energy per core cycle, base / second (pJ, goal 920) 889.2 / 886.6              887.0 / 884.3
static IR drop, worst rail, base / second           0.100% / 0.105%            0.107% / 0.112%
ECO: base setup at 7.233 ns, flow's                 +0.22 ns                   +0.27 ns
ECO: after round 1, flow's                          +0.55 ns                   +0.69 ns
ECO changes / cap                                   36 / 2,966                 35 / 2,937
=================================================== ========================== ==========================

Project checks
--------------

These passed, or failed on their bad input as they should, on both routed netlists: the gate-enable check and its bad
run (base's stitched netlist), the scan shift of all 16 chains (993 shift cycles), the four-state reset check, both
checks' four bad inputs cut from each routed netlist, the clock report and its bad run on each revision, the
frozen-grid check and its bad run, the integration check of each revision and its three bad inputs, and the
equivalence chain of each revision with ``test_mode`` free (RTL to stitched netlist, stitched to routed netlist) with
its one-gate bad run. The proof of a netlist whose synthesized gates take ``test_mode`` ended NOT-EQUIVALENT at
``clockgate$_365``, as it should.

``runs/excerpts/run37-signoff.txt`` and ``run37-project-checks.txt`` hold the run's lines, and
``tools/excerpts/run37-equivalence.txt`` the proofs' verdicts.

Open and not checked
--------------------

The SRAM clock lead stays outside its design target at 4 of 20 pins (record Release 1.2: hand-off corrections,
section SRAM clock lead). The kit's extra DRC rules and metal density were not run (sign-off's configuration leaves
them out above 10,000 cells). Glitch power is not counted. Sign-off's rtl check rested 836 of 48,276 compare points of
each revision on random cycles, with ``test_mode`` at 0.
