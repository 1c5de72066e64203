Runs
====

Each row is one run of the flow or of sign-off that decided something. Figures are at the slow corner with OCV and uncertainty unless a column says otherwise. WNS and TNS are setup slack in ns at 7.548 ns, with the 7.233 ns figure of the second revision in brackets. From run 8 on, WNS and hold are sign-off's, on its own extraction and worst over both modes and every corner, and the bracketed 7.233 ns figure is the flow's, except in runs 15, 23, 24, 26 and 27, where it is sign-off's (run 15 timed the base at 7.233 ns; from run 23 it is the second revision's own sign-off). Run 15's database was not kept under a commit of its own. Hold is the worst hold slack in ns at the slow and fast corners. Overflow is global-route overflow, and DRC is the router's violation count. Area is the die.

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
14  cff2551    sign-off: slack, base closure    +0.51 (+0.21)   0 (0)          +0.071       0        0     2979.8 x 1871.1 um    `007-base-closure.rst`_
15  not kept   sign-off: slack at 7.233 ns      (-0.23)         none           +0.087       0        0     2979.8 x 1871.1 um    `007-base-closure.rst`_
               (fail)
16  ca563fa    sign-off: slack, clocks,         +0.77 (+0.47)   0 (0)          +0.093       0        0     2979.8 x 1871.1 um    `007-base-closure.rst`_
               electrical
17  283651b    whole sign-off, registers named  +0.60 (+0.27)   0 (0)          +0.102       0        0     2977.9 x 1871.1 um    `008-equivalence-chain.rst`_
               as the RTL (fail: rebuilt,
               record)
18  283651b    sign-off: rtl, ``[[retimed]]``   none            none           none         none     none  none                  `008-equivalence-chain.rst`_
               narrowed (error)
19  dd18ad3    sign-off: rtl, no                none            none           none         none     none  none                  `008-equivalence-chain.rst`_
               ``[[retimed]]`` (4 threads)
20  dd18ad3    equivalence, routed netlist      none            none           none         none     none  none                  `008-equivalence-chain.rst`_
               against RTL (no answer)
21  50cd966    whole sign-off, base             +0.77 (+0.43)   0 (0)          +0.117       0        0     2977.4 x 1871.1 um    `008-equivalence-chain.rst`_
               (fail: record)
22  95bd21b    ECO round 1, second revision     (+0.75)         (0)            +0.12        none     0     2977.4 x 1871.1 um    `009-eco-rounds.rst`_
23  50cd966    whole sign-off, second revision  (+0.78)         (0)            +0.118       0        0     2977.4 x 1871.1 um    `009-eco-rounds.rst`_
               (fail: record)
24  50cd966    whole sign-off of both with      +0.77 (+0.78)   0 (0)          +0.117       0        0     2977.4 x 1871.1 um    `010-release-run.rst`_
               ``--record``: PASS, PASS
25  20d4de5    ``make signoff``, clean clone,   none            none           none         none     none  2977.4 x 1871.1 um    `010-release-run.rst`_
               ``--release``: stopped
26  0f7f68e    whole sign-off of both with      +0.73 (+0.69)   0 (0)          +0.079       0        0     2979.8 x 1871.1 um    `010-release-run.rst`_
               ``--record``, fixed outline:
               PASS, PASS
27  b711f11    ``make signoff``, clean clone,   +0.73 (+0.69)   0 (0)          +0.079       0        0     2979.8 x 1871.1 um    `010-release-run.rst`_
               ``--release``: PASS, PASS
28  5661be3    route and ``--only power,slack,  +0.71 (+0.40)   0 (0)          +0.096       0        0     2979.8 x 1871.1 um    `011-clock-power.rst`_
               goals``, first gated base:
               902.78 pJ per cycle
29  dc4b848    gated base with branched tree    +0.52 (+0.55)   0 (0)          +0.29 +0.11  0        0     2979.8 x 1871.1 um    `011-clock-power.rst`_
               and release 1.0's pins, second
               revision by one round (flow's
               figures)
30  dc4b848    whole sign-off of the base with  +0.62           0              +0.111       0        0     2979.8 x 1871.1 um    `011-clock-power.rst`_
               ``--record``: PASS, 889.2 pJ
31  dc4b848    whole sign-off of the second     (+0.55)         (0)            +0.111       0        0     2979.8 x 1871.1 um    `011-clock-power.rst`_
               revision with ``--record``:
               FAIL (rtl: stale [[retimed]];
               rebuilt: views copied late),
               886.6 pJ
32  c247010    ``make signoff``, clean clone,   +0.62 (+0.55)   0 (0)          +0.111       0        0     2979.8 x 1871.1 um    `012-release-run.rst`_
               ``--release``: PASS, PASS;
               integration check failed
33  e9ed615    base with synthesis's gates on   +0.57 (+0.27)   0 (0)          +0.34 +0.13  not read 0     2979.8 x 1871.1 um    `013-handoff-corrections.rst`_
               ``scan_en``, one reference
               register, SRAM feeds tried
               again after routing (flow's
               figures)
34  e9ed615    second revision by one round:    (+0.69)         (0)            +0.34 +0.13  not read 0     2979.8 x 1871.1 um    `013-handoff-corrections.rst`_
               35 changed instances (flow's
               figures)
35  84c1d0d    whole sign-off of the base with  +0.64           0              +0.079       not read 0     2979.8 x 1871.1 um    `013-handoff-corrections.rst`_
               ``--record``: PASS, 887.0 pJ
36  84c1d0d    whole sign-off of the second     (+0.73)         (0)            +0.079       not read 0     2979.8 x 1871.1 um    `013-handoff-corrections.rst`_
               revision with ``--record``:
               PASS, 884.3 pJ
37  84c1d0d    ``make signoff``, clean clone,   +0.64 (+0.73)   0 (0)          +0.079       not read 0     2979.8 x 1871.1 um    `014-release-run.rst`_
               ``--release``: PASS, PASS;
               exit 0
38  76643ce    derivative, first route with     +0.38 (+0.08)   0 (0)          +0.37 +0.11  not read 0     3145.0 x 1973.2 um    `015-derivative-lanes12.rst`_
               routed SRAM lead trials
               (flow's figures)
39  f508596    whole sign-off of the derivative +0.45           0              +0.101       not read 0     3145.0 x 1973.2 um    `015-derivative-lanes12.rst`_
               with ``--record``: PASS,
               1,025.6 pJ per cycle
40  dccfdd2    derivative's hand-off views,     +0.45           0              +0.101       not read 0     3145.0 x 1973.2 um    `015-derivative-lanes12.rst`_
               ``make signoff-derivative``:
               PASS, every check, exit 0
41  dccfdd2    ``make signoff``, clean clone,   +0.64 (+0.73)   0 (0)          +0.079       not read 0     2979.8 x 1871.1 um    `016-release-run.rst`_
               ``--release``: PASS, PASS,       derivative      derivative     derivative                  derivative
               PASS; exit 0 (release 1.3)       +0.45           0              +0.101                      3145.0 x 1973.2 um
42  e5f35be    derivative's second revision:    +0.525          0              +0.099       not read 0     3145.0 x 1973.2 um    `017-derivative-eco-rounds.rst`_
               round 1, checks, sign-off        at 7.233 ns
               ``--record``: PASS
43  0c1a3a4    ``make signoff``, clean clone,   +0.64 (+0.73)   0 (0)          +0.079       not read 0     2979.8 x 1871.1 um    `018-release-run.rst`_
               ``--release``: stopped; the
               derivative's second revision
               signed off unbuilt (FAIL)
44  b8c9e3e    ``make signoff``, clean clone,   +0.64 (+0.73)   0 (0)          +0.079       not read 0     2979.8 x 1871.1 um    `018-release-run.rst`_
               ``--release``: PASS, PASS,       derivative      derivative     derivative                  derivative
               PASS, PASS; exit 0 (release      +0.455 (+0.525) 0 (0)          +0.101                      3145.0 x 1973.2 um
               1.4)
45  0f69518    DRC with the kit's extra rules   +0.64           0              +0.079       not read 0     2979.8 x 1871.1 um    `019-full-rule-deck.rst`_
               on release 1.4's layouts:        derivative      derivative     derivative                  derivative
               2,070 M2.b, 8 NW.b1 (FAIL)       +0.455          0              +0.101                      3145.0 x 1973.2 um
46  ab3dfcc    regeneration SRAM pairs apart;   +0.920          0              +0.129       not read 0     2979.8 x 1871.1 um    `019-full-rule-deck.rst`_
               sign-off with extra rules,
               ``--record``: PASS
47  ab3dfcc    derivative on the same           not read        not read       not read     not read 0     3145.0 x 1973.2 um    `019-full-rule-deck.rst`_
               floorplan, ``--record``: out of
               memory at 837 s, one pin over
               its capacitance limit
48  5bb72e4    route repair by sizing;          +0.433 (+0.429) 0 (0)          +0.080       not read 0     3145.0 x 1973.2 um    `019-full-rule-deck.rst`_
               figures of the derivative and    base's (+0.702)
               both second revisions recorded
49  49f71a0    ``make signoff``, clean clone,   +0.920 (+0.702) 0 (0)          +0.129       not read 0     2979.8 x 1871.1 um    `020-release-run.rst`_
               ``--release``: PASS, PASS,       derivative      derivative     derivative                  derivative
               PASS, PASS; exit 0 (release      +0.433 (+0.429) 0 (0)          +0.080                      3145.0 x 1973.2 um
               1.5); main DRC rules only
50  49f71a0    derivative, DRC with the extra   +0.433          0              +0.080       not read 0     3145.0 x 1973.2 um    `020-release-run.rst`_
               rules (``--only drc``): PASS
51  49f71a0    both second revisions, DRC with  +0.702          0              +0.129       not read 0     2979.8 x 1871.1 um    `020-release-run.rst`_
               the extra rules: stopped for     derivative's    derivative's   derivative's                derivative
               memory, not run                  +0.429          0              +0.080                      3145.0 x 1973.2 um
52  9c7d202    base and second revision with    +0.573 (+0.602) 0 (0)          +0.108       not read 0     2979.8 x 1871.1 um    `021-spare-cells.rst`_
               spares, all but bench and DRC:
               goals error (no bench figure)
53  9c7d202    derivative with spares, all but  not read        not read       not read     not read 0     3145.0 x 1973.2 um    `021-spare-cells.rst`_
               bench and DRC: FAIL (crossings,
               electrical, goals)
54  a02dca4    base and second revision, all    +0.445 (+0.514) 0 (0)          +0.102       not read 0     2979.8 x 1871.1 um    `021-spare-cells.rst`_
               but bench and DRC: goals error
               (no bench figure) only
55  a02dca4    derivative and second revision,  +0.384          0              -0.006       not read 0     3145.0 x 1973.2 um    `021-spare-cells.rst`_
               all but bench and DRC: FAIL                                     (-0.011)
               (crossings, hold, goals)
56  de1d015    derivative and second revision,  +0.376 (+0.497) 0 (0)          +0.115       not read 0     3145.0 x 1973.2 um    `022-reset-bypass-and-hold.rst`_
               all but bench and DRC: pending
               rows with nothing under them,
               goals error (no bench figure)
57  d414703    base, all but bench and DRC:     +0.550          0              +0.069       not read 0     2979.8 x 1871.1 um    `022-reset-bypass-and-hold.rst`_
               goals error (no bench figure)
58  fc69dda    base, DRC with the extra rules   +0.550          0              +0.069       not read 0     2979.8 x 1871.1 um    `023-release-run.rst`_
               (``--only drc``): no marker
59  fc69dda    derivative, DRC with the extra   +0.376          0              +0.115       not read 0     3145.0 x 1973.2 um    `023-release-run.rst`_
               rules: no marker
60  fc69dda    base second revision, DRC with   (+0.580)        0              +0.069       not read 0     2979.8 x 1871.1 um    `023-release-run.rst`_
               the extra rules: no marker
61  fc69dda    derivative second revision, DRC  (+0.497)        0              +0.115       not read 0     3145.0 x 1973.2 um    `023-release-run.rst`_
               with the extra rules: no marker
62  21fcd94    ``make signoff``, clean clone,   +0.550 (+0.580) 0 (0)          +0.069       not read 0     2979.8 x 1871.1 um    `023-release-run.rst`_
               ``--release``: PASS, PASS,       derivative      derivative     derivative                  derivative
               PASS, PASS; exit 0 (release      +0.376 (+0.497) 0 (0)          +0.115                      3145.0 x 1973.2 um
               1.6); main DRC rules only
63  6617de0    base, all but bench and DRC      +0.542          0              +0.079       not read 0     2979.8 x 1871.1 um    `024-reset-domains-and-carry.rst`_
               (fail: crossings, register
               names)
64  a0a99da    sign-off: bench, coverage,       none            none           none         none     none  none                  `024-reset-domains-and-carry.rst`_
               mutants, base (fail: design,
               fourteen runs)
65  40bfdda    sign-off: bench, coverage,       none            none           none         none     none  none                  `024-reset-domains-and-carry.rst`_
               mutants, base: 28 of 30, 20
               of 20
66  40bfdda    sign-off: bench, coverage,       none            none           none         none     none  none                  `024-reset-domains-and-carry.rst`_
               mutants, derivative: 26 of 30,
               15 of 20
67  cfbe920    timed reset sweep: splits on     none            none           none         none     none  none                  `024-reset-domains-and-carry.rst`_
               release 1.6, none on the mended
               layouts of both tops
68  5b4a3db    project checks of ``make         none            none           none         none     none  none                  `024-reset-domains-and-carry.rst`_
               signoff``, four layouts (fail:
               two equivalence bad runs)
69  e115c82    base, ``--record`` subset        +0.542          0              +0.079       not read 0     2979.8 x 1871.1 um    `024-reset-domains-and-carry.rst`_
               (fail: sdc, fixed reference
               register)
70  e115c82    base second revision,            (+0.705)        (0)            +0.079       not read 0     2979.8 x 1871.1 um    `024-reset-domains-and-carry.rst`_
               ``--record`` subset
71  e115c82    derivative, ``--record``         +0.128          0              +0.041       not read 0     3145.0 x 1973.2 um    `024-reset-domains-and-carry.rst`_
               subset
72  e115c82    derivative second revision,      (+0.202)        (0)            +0.041       not read 0     3145.0 x 1973.2 um    `024-reset-domains-and-carry.rst`_
               ``--record`` subset
73  c8b0c04    base, ``--record`` subset,       +0.542          0              +0.079       not read 0     2979.8 x 1871.1 um    `024-reset-domains-and-carry.rst`_
               budgets from sign-off's mean
74  b32e368    ``make signoff``, clean clone,   +0.542 (+0.705) 0 (0)          +0.079       not read 0     2979.8 x 1871.1 um    `025-release-run.rst`_
               ``--release``: PASS, PASS,       derivative      derivative     derivative                  derivative
               PASS, PASS; exit 0 (release      +0.128 (+0.202) 0 (0)          +0.041                      3145.0 x 1973.2 um
               1.7); main DRC rules only
75  5b4a3db    base, DRC with the extra rules:  +0.542          0              +0.079       not read 0     2979.8 x 1871.1 um    `025-release-run.rst`_
               no marker
76  08ba163    four layouts, flow's report      +0.71 (+0.68)   0 (0)          +0.08        0        0     2979.8 x 1871.1 um    `026-short-core-reset.rst`_
77  358b380    base, ``--record`` subset        +0.813          0              +0.103       not read 0     2979.8 x 1871.1 um    `026-short-core-reset.rst`_
               (fail: goals, 920.53 pJ)
78  358b380    base second revision,            (+0.733)        (0)            +0.103       not read 0     2979.8 x 1871.1 um    `026-short-core-reset.rst`_
               ``--record`` subset
79  358b380    derivative, ``--record``         +0.598          0              +0.110       not read 0     3145.0 x 1973.2 um    `026-short-core-reset.rst`_
               subset
80  358b380    derivative second revision,      (+0.466)        (0)            +0.106       not read 0     3145.0 x 1973.2 um    `026-short-core-reset.rst`_
               ``--record`` subset
81  342ab95    four layouts, slew aim 0.105     +0.44 (+0.16)   0 (0)          -0.02        0        0     2979.8 x 1871.1 um    `026-short-core-reset.rst`_
               ns (flow's report; stopped)
82  41a17c5    four layouts, ``sg13g2_buf_4``   +0.47 (+0.45)   0 (0)          +0.10        0        0     2979.8 x 1871.1 um    `026-short-core-reset.rst`_
               leaves; project checks
83  2268559    base, ``--record`` subset        +0.562          0              +0.097       not read 0     2979.8 x 1871.1 um    `026-short-core-reset.rst`_
               (routing rules timed out)
84  2268559    base second revision,            (+0.531)        (0)            +0.097       not read 0     2979.8 x 1871.1 um    `026-short-core-reset.rst`_
               ``--record`` (rules timed out)
85  2268559    derivative, ``--record``         +0.428          0              +0.099       not read 0     3145.0 x 1973.2 um    `026-short-core-reset.rst`_
               (rules timed out)
86  2268559    derivative second revision,      (+0.441)        (0)            +0.099       not read 0     3145.0 x 1973.2 um    `026-short-core-reset.rst`_
               ``--record`` subset
87  ee5f1d4    both first revisions, whole      +0.562          0              +0.097       not read 0     2979.8 x 1871.1 um    `026-short-core-reset.rst`_
               sign-off ``--release`` in the    derivative      derivative     derivative                  derivative
               working checkout: PASS, PASS     +0.428          0              +0.099                      3145.0 x 1973.2 um
88  09361ac    ``make signoff``, clean clone,   +0.562 (+0.531) 0 (0)          +0.097       not read 0     2979.8 x 1871.1 um    `027-release-run.rst`_
               ``--release``: PASS, PASS,       derivative      derivative     derivative                  derivative
               PASS, PASS; exit 0 (release      +0.428 (+0.441) 0 (0)          +0.099                      3145.0 x 1973.2 um
               1.8); main DRC rules only
89  09361ac    base, DRC with the extra rules:  +0.562          0              +0.097       not read 0     2979.8 x 1871.1 um    `027-release-run.rst`_
               no marker
90  09361ac    base second revision, DRC with   (+0.531)        (0)            +0.097       not read 0     2979.8 x 1871.1 um    `027-release-run.rst`_
               the extra rules: no marker
91  09361ac    bench: short core reset at       none            none           none         none     none  none                  `027-release-run.rst`_
               7.548 and 7.233 ns, mended and
               release 1.7 RTL
92  09361ac    derivative, DRC with the extra   +0.428          0              +0.099       not read 0     3145.0 x 1973.2 um    `027-release-run.rst`_
               rules: no marker
93  09361ac    derivative second revision, DRC  (+0.441)        (0)            +0.099       not read 0     3145.0 x 1973.2 um    `027-release-run.rst`_
               with the extra rules: no marker
94  035ba28    both second revisions, timed     none            none           none         none     none  none                  `027-release-run.rst`_
               reset sweep at 7.233 ns: no
               split; bad input splits
95  4b9ab81    sign-off: bench, coverage,       none            none           none         none     none  none                  `028-buffer-order.rst`_
               mutants, both tops; buffer order
               scene fails on the faulty parser
               line
96  f6968bb    ``make signoff``, clean clone,   +0.562 (+0.531) 0 (0)          +0.097       not read 0     2979.8 x 1871.1 um    `029-release-run.rst`_
               ``--release``: PASS, PASS,       derivative      derivative     derivative                  derivative
               PASS, PASS; exit 0 (release      +0.428 (+0.441) 0 (0)          +0.099                      3145.0 x 1973.2 um
               1.9); main DRC rules only
=== ========== ================================ =============== ============== ============ ======== ===== ===================== ==========================

.. _001-cell-count.rst: 001-cell-count.rst
.. _002-first-placement.rst: 002-first-placement.rst
.. _003-bench-and-mutants.rst: 003-bench-and-mutants.rst
.. _004-first-route.rst: 004-first-route.rst
.. _005-whole-signoff.rst: 005-whole-signoff.rst
.. _006-release-run.rst: 006-release-run.rst
.. _007-base-closure.rst: 007-base-closure.rst
.. _008-equivalence-chain.rst: 008-equivalence-chain.rst
.. _009-eco-rounds.rst: 009-eco-rounds.rst
.. _010-release-run.rst: 010-release-run.rst
.. _011-clock-power.rst: 011-clock-power.rst
.. _012-release-run.rst: 012-release-run.rst
.. _013-handoff-corrections.rst: 013-handoff-corrections.rst
.. _014-release-run.rst: 014-release-run.rst
.. _015-derivative-lanes12.rst: 015-derivative-lanes12.rst
.. _016-release-run.rst: 016-release-run.rst
.. _017-derivative-eco-rounds.rst: 017-derivative-eco-rounds.rst
.. _018-release-run.rst: 018-release-run.rst
.. _019-full-rule-deck.rst: 019-full-rule-deck.rst
.. _020-release-run.rst: 020-release-run.rst
.. _021-spare-cells.rst: 021-spare-cells.rst
.. _022-reset-bypass-and-hold.rst: 022-reset-bypass-and-hold.rst
.. _023-release-run.rst: 023-release-run.rst
.. _024-reset-domains-and-carry.rst: 024-reset-domains-and-carry.rst
.. _025-release-run.rst: 025-release-run.rst
.. _026-short-core-reset.rst: 026-short-core-reset.rst
.. _027-release-run.rst: 027-release-run.rst
.. _028-buffer-order.rst: 028-buffer-order.rst
.. _029-release-run.rst: 029-release-run.rst
