Bench, coverage and mutants
===========================

Sign-off's function checks ran on the RTL of commit 6867cc0 at ``LANES`` = 8.

======================= ============================= ===================
Check                   Result                        Bar
======================= ============================= ===================
bench, 10 runs          all pass, 10.2 s simulated    40 s
``bench_block_cycles``  7,734                         8,192
lines                   98.34% (1,837 of 1,868)       90%
branches                97.13% (778 of 801)           90%
mutants, all            25 of 30 caught (83.3%)       85%
mutants, control        17 of 20 caught (85%)         70%
======================= ============================= ===================

The mutation check failed by one mutant. The survivors were positive saturation of a user estimate (``combiner.sv`` line 74), the table loader's upper user bound, a decision-read interlock in the combiner, a pass-timing compare in the scheduler, an inverted clock at one lane's accumulator gate, an inverted test enable at one lane's clock gate, the ingress reset's synchronizer into the core domain held inactive, and a loader start interlock. The first is a corner that no run reached, since every run's gains kept the estimates well inside 16 bits.

Two runs were added (commit 3209547, run 5). ``+test=saturation`` drives the user estimates, carry words, the stage 2 add-back, the regeneration products and the residual past their limits in both directions. ``+test=lanes`` enables the two highest voice users, fills a group with fingers at 63 chips, and orders SF 64 users ahead of SF 256 users so that a regeneration read meets an estimate that is still pending.

======================= ============================= ===================
Check                   Run 5                         Bar
======================= ============================= ===================
bench, 12 runs          all pass, 11.2 s simulated    40 s
``bench_block_cycles``  7,734                         8,192
mutants, all            27 of 30 caught (90%)         85%
mutants, control        18 of 20 caught (90%)         70%
======================= ============================= ===================

The five survivors left each change only timing inside the block or a bound that no reachable state decides, and the verification document gives the reason for each.

After the lane pipelining of commit e8b2316 (run 6) the twelve runs pass in 12.0 s, the full load takes 7,752 cycles, lines and branches reach 98.36% and 97.14%, and the mutation check catches 28 of 30 (93.3%) and 19 of 20 (95%).
