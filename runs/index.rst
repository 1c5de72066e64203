Runs
====

Each row is one run of the flow or of sign-off that decided something. Figures are at the slow corner with OCV and uncertainty unless a column says otherwise. WNS and TNS are setup slack in ns at 7.548 ns, with the 7.233 ns figure of the second revision in brackets. From run 8 on, WNS and hold are sign-off's, on its own extraction and worst over both modes and every corner, and the bracketed 7.233 ns figure is the flow's. Hold is the worst hold slack in ns at the slow and fast corners. Overflow is global-route overflow, and DRC is the router's violation count. Area is the die.

=== ========== ================================ =============== ============== ============ ======== ===== ===================== ==========================
Run Commit     Stage reached                    WNS             TNS            Hold         Overflow DRC   Area                  Record
=== ========== ================================ =============== ============== ============ ======== ===== ===================== ==========================
1   75bca92    synthesis, ``LANES`` = 12        (estimate only) none           none         none     none  2.908 mm2 of cells    `001-cell-count.rst`_
                                                                                                          and macros
2   69f6dbe    global placement, stitched       -0.19 (-0.50)   -0.19 (-1.06)  -0.72, -0.30 0        none  2960.2 x 1859.8 um    `002-first-placement.rst`_
3   69f6dbe    trial clock tree, global route   -0.39 (-0.69)   -0.39 (-3.04)  -0.76, -0.62 0        none  2960.2 x 1859.8 um    `002-first-placement.rst`_
4   6867cc0    sign-off: bench, coverage,       none            none           none         none     none  none                  `003-bench-and-mutants.rst`_
               mutants
5   3209547    sign-off: bench, mutants         none            none           none         none     none  none                  `003-bench-and-mutants.rst`_
6   e8b2316    sign-off: bench, coverage,       none            none           none         none     none  none                  `003-bench-and-mutants.rst`_
               mutants
7   e8b2316    detailed route, GDS              +0.66 (+0.35)   0 (0)          +0.03, +0.05 0        0     2979.8 x 1871.1 um    `004-first-route.rst`_
8   510b453    sign-off: slack, electrical,     -2.62 shift     none           -0.03 shift  0        0     2979.8 x 1871.1 um    `005-whole-signoff.rst`_
               crossings (fail)
9   5941b88    whole sign-off, both modes       +0.27           0 (0)          +0.005       0        0     2979.8 x 1871.1 um    `005-whole-signoff.rst`_
               (fail: 7 checks)
10  78ee955    whole sign-off, both modes       +0.16 (+0.18)   0 (0)          +0.08        0        0     2979.8 x 1871.1 um    `005-whole-signoff.rst`_
               (fail: rtl)
11  5f40c95    sign-off: rtl                    none            none           none         none     none  none                  `005-whole-signoff.rst`_
12  5f40c95    ``make signoff``, clean checkout +0.16 (+0.18)   0 (0)          +0.08        0        0     2979.8 x 1871.1 um    `006-release-run.rst`_
13  c17c58f    sign-off: slack at 7.233 ns      -0.15           -0.15          +0.08        0        0     2979.8 x 1871.1 um    `006-release-run.rst`_
               (probe, fail)
=== ========== ================================ =============== ============== ============ ======== ===== ===================== ==========================

.. _001-cell-count.rst: 001-cell-count.rst
.. _002-first-placement.rst: 002-first-placement.rst
.. _003-bench-and-mutants.rst: 003-bench-and-mutants.rst
.. _004-first-route.rst: 004-first-route.rst
.. _005-whole-signoff.rst: 005-whole-signoff.rst
.. _006-release-run.rst: 006-release-run.rst
