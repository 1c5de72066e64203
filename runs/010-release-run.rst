Release 1.0: both revisions from a clean clone
==============================================

Run 25 and the outline
----------------------

Run 25 cloned commit 20d4de5 into an empty folder beside the project's locked limits and started
``make signoff SIGNOFF_FLAGS=--release``. It was stopped during the base's sign-off, once the die of runs 17 to 24
was found 2.4 um narrower (2977.44 um) than the 2979.84 x 1871.10 um outline that the specification and the locked
die-area goal fix: the floorplan stage still sized the core from the netlist's cell area. Commit 8455a0e makes it
take the fixed core. The base and the ECO round were built again on it, and run 26 (``signoff run --record`` of both
configurations, at commit 0f7f68e) wrote their figures to ``runs/signoff.csv``.

Run 27
------

Run 27 ran in a clean clone of commit 0f7f68e, made in an empty folder beside the project's, with its build folder on
a local disk (``build/`` a link to an empty cache folder). It ran ``make route eco handoff handoff-eco`` there, which
builds both revisions from the committed files (673 s on 8 threads). Once run 26's figures had landed as commit
b711f11, which changes ``runs/signoff.csv`` and ``doc/integration.rst`` alone, the clone took that commit and ran
``make signoff SIGNOFF_FLAGS=--release``. Make found every stage up to date by the content of its inputs, and went on
to both sign-off runs and the project's checks (3,173 s); it ended with exit 0.

Both configurations passed with the release bars, against the locked limits beside the clone:

- ``SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults``
- ``SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults``

Every project check passed: the scan shift of all 16 chains and the four-state reset check on both routed netlists,
the clock report of both with its bad-input run on the base, the integration check of both revisions' handed views
with its bad-input run on the base, the frozen-grid check and its bad-input run, and on both revisions the proof of
the stitched netlist against the RTL, the proof of the routed netlist against the stitched one and the one-gate
bad-input run of the latter. The equivalence lines are in ``tools/excerpts/run27-equivalence.txt``.

The lines of the reports are in ``runs/excerpts/run27-signoff.txt`` and those of the project's checks in
``runs/excerpts/run27-project-checks.txt``.

Figures
-------

Sign-off's figures are on its own extraction; the clock figures are the project's clock report at the slow corner.

==================================== ============================== ==============================
Figure                               Base, 7.548 ns                 Second revision, 7.233 ns
==================================== ============================== ==============================
setup slack, func, slow              +0.731 ns                      +0.688 ns
setup slack, shift, slow             +4.776 ns                      +4.776 ns
hold slack, worst                    +0.079 ns (shift, fast)        +0.079 ns (shift, fast)
hold slack, func, fast               +0.093 ns                      +0.093 ns
clk insertion delay                  2.397 ns                       2.396 ns
clk skew over every sink             0.388 ns (0.265 by sign-off)   0.382 ns (0.265 by sign-off)
clk register spread                  0.265 ns                       0.265 ns
SRAM clock lead                      0.167 to 0.245 ns              0.167 to 0.239 ns
port register skew, sign-off         0.109 ns                       0.109 ns
static IR drop, worst rail           0.120%                         0.125%
power on the workload, typical       136.0 mW                       141.5 mW
cells changed from the base          none                           133 (92 resized, 41 of them
                                                                    also moved), cap 3,108
die                                  2979.84 x 1871.10 um           the same
DRC, LVS, antennas, router           0, clean, 0, 0                 0, clean, 0, 0
rtl check, points on random cycles   870 of 48,309                  887 of 48,372
==================================== ============================== ==============================

Ten of the 20 SRAM clock pins lead the registers' mean by less than the designed 0.20 ns (the least 0.167 ns); the
lead is a target of the clock plan, not a limit, and hold into the SRAMs has +0.14 ns at the fast corner and +0.34 ns
at the slow one (clock report).

Not checked in this run: the kit's extra DRC rules and metal density, which the configuration leaves out for a design
of this size, and glitch power, since the activity comes from a simulation without cell delays. The rtl check rests
873 of its 48,309 compare points on random cycles; the proofs of ``make equivalence`` and ``make
equivalence-final`` cover them.
