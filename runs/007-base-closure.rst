Base closure: reset trees, extraction and clock gates
=====================================================

Runs 14 to 16 took the base revision, signed off in run 12, through four fixes of the flow. The RTL stayed at commit
e8b2316. Each run is sign-off's ``--only slack`` (run 16 also ``clocks`` and ``electrical``) on a database rebuilt by
``make route``, timed at 7.548 ns and, with ``PERIOD=7.233``, at the second revision's period.

Reset distribution
------------------

In run 12 the core reset reached its farthest registers through about 30 cells in series, 5.1 ns from the
synchronizer. The reset tree stage built a tree of the right depth, but its buffers were then sized down by setup
repair wherever recovery had slack (the first level above the leaves ended as ``sg13g2_buf_1`` and ``sg13g2_buf_2``),
and repair strung slew buffers along the long nets that the small buffers could no longer drive. The top buffer also
stood at the centroid of all registers, 600 um from the synchronizer, so the root net needed five more.

The tree now uses ``sg13g2_buf_16`` above the leaves, puts its top buffer beside the synchronizer's output, and keeps
its buffers and nets out of repair (commit c578ed2). Its upper levels get twice the wire spacing (commit 6720f39),
because the router's noise estimate gave up to 0.77 of the supply on them once they were no longer broken up. That
estimate still names one net, the top level of the ingress-domain tree (about 1,100 um, driven by ``sg13g2_buf_16``);
its figure did not change with the spacing, which the estimate does not seem to read, and sign-off does not judge
noise.

===================================== ====================== ======================
Core reset, from the synchronizer     run 12 database        run 16 database
===================================== ====================== ======================
cells in series to the last register  about 30               9 (4 tree levels)
recovery slack at 7.548 ns, slow      1.470 ns               4.593 ns
recovery slack at 7.233 ns, slow      1.171 ns               4.288 ns
removal slack, fast                   0.364 ns               0.355 ns
===================================== ====================== ======================

The worst recovery overall is the bound of 7.0 ns from the ``rst_n`` pin to the synchronizer's first stage, with
3.332 ns to spare in run 16.

Extraction
----------

Run 14 showed the flow reading 0.55 ns of setup slack where sign-off read 0.51 ns, against 0.48 and 0.159 ns in
run 12. The difference in run 12 came from the platform's RC script, which sets every via to a few milliohms in the
database, so the flow's own extraction left the vias out. ``flow/extract.tcl`` now restores the technology LEF's
resistance per cut (20 ohm on Via1 to Via4) for the extraction of routed wires (commit cff2551).

Run 15 then missed at 7.233 ns on one endpoint by 0.226 ns, where the flow read +0.04 ns: an ``sg13g2_a21oi_1``
drove 131 fF, and sign-off timed it with 12% more capacitance. Sign-off reads its slow corner with the nominal
extraction's capacitance times 1.12 and its fast corner times 0.88 (its note on ``IHP_rcx_patterns.rules``). The
flow now writes a SPEF for each of those corners, and every report and repair on routed wires reads them (commit
ca563fa). With the path visible, the routed repair sized it, and run 16 agreed with the flow within 20 ps.

Clock gates
-----------

With the vias counted, the clock report of the routed tree read a register spread of 0.489 ns and a skew of 0.641 ns
over every sink, over the limit of 0.6 ns. Six registers of ``u_residual_update.current[1]`` came 0.15 ns after the
rest, behind a copy of their clock gate whose eight registers lay far apart. Gates had been copied by count alone, so
218 gate groups spread their registers over 200 um to 1.8 mm. Each group is now cut further until it spans 150 um
(commit 6e6eab6), which gives 1,452 gate copies in place of 823.

Figures
-------

========================================= ============ ============ ============ ============
Figure                                    run 12       run 14       run 15       run 16
========================================= ============ ============ ============ ============
setup slack at 7.548 ns, sign-off         +0.159       +0.512       none         +0.771
setup slack at 7.233 ns, sign-off         -0.146       +0.207       -0.226       +0.466
setup slack at 7.548 ns, flow             +0.48        +0.55        +0.34        +0.75
hold slack, sign-off, fast                +0.076       +0.071       +0.087       +0.093
clk insertion, flow, slow                 2.480 ns     2.820 ns     2.498 ns     2.611 ns
skew over every sink, flow                0.430 ns     0.641 ns     0.401 ns     0.407 ns
register spread, flow                     0.266 ns     0.489 ns     0.218 ns     0.250 ns
========================================= ============ ============ ============ ============

Run 12's flow figures of the tree were read without the vias' resistance, so they understate it. Run 16's clocks and
electrical checks passed at both periods.
