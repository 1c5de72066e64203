Release 1.1: both revisions from a clean clone
==============================================

Run 32 ran ``make signoff SIGNOFF_FLAGS=--release`` once in a clean clone of commit c247010, made in an empty folder
beside the project's locked limits, with its build folder on a local disk (``build/`` a link to an empty cache
folder). Make built both revisions from the committed files, signed off both configurations with the release bars and
ran the project's checks, in 3,737 s on 8 threads. The commits after c247010 change documents, pictures and records
only.

Both configurations passed with the release bars, against the locked limits beside the clone, and their figures lie
within the record's tolerance of ``runs/signoff.csv``:

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``

============================================ ====================== ======================
Figure                                       Base, 7.548 ns         Second revision, 7.233 ns
============================================ ====================== ======================
power on the workload, typical (mW)          117.81                 122.57
energy per core cycle (pJ), goal 920         889.2                  886.6
setup slack, worst mode and corner (ns)      +0.620                 +0.550
hold slack, worst mode and corner (ns)       +0.111                 +0.111
clock skew, sign-off (ns)                    0.307                  0.306
static IR drop, worst rail                   0.100%                 0.105%
ECO changed cells, cap 2,966                 none                   36
synthesized cells                            80,321                 80,321
============================================ ====================== ======================

The routed DEFs of both revisions are byte for byte those of runs 30 and 31 (same MD5), so the figures that the
documents take from those builds hold for the release.

Project checks
--------------

These passed on both routed netlists: the scan shift of all 16 chains (993 shift cycles), the four-state reset check,
the clock report and its bad-input run, the frozen-grid check of the second revision and its bad-input run, the
integration check's bad-input runs, and the equivalence chain of each revision (RTL to stitched netlist, stitched to
routed netlist) with its one-gate bad-input run. The RTL proof with ``test_mode`` free failed on the base as it
should, at ``clockgate$_365``.

``make integration-check`` failed on both revisions, so ``make signoff`` ended with exit 2. In each, the handed SDC's
worst functional setup slack at the typical corner (+24.5 ps in the base, +8.1 ps in the second revision) and at the
fast corner (+53.9 ps, +53.5 ps) lies over the 5 ps bound from the flow's. The cause is given in the run record
Release 1.1: clock power, section What failed or was left open. The failure stays listed in the README.

``runs/excerpts/run32-signoff.txt`` and ``run32-project-checks.txt`` hold the run's lines, and
``tools/excerpts/run32-equivalence.txt`` the proofs' verdicts.

Not checked
-----------

The kit's extra DRC rules and metal density were not run (sign-off's configuration leaves them out above 10,000
cells). Glitch power is not counted. Sign-off's rtl check rested 839 of 48,276 compare points of each revision on random
cycles.
