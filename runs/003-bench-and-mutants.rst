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

The mutation check failed by one mutant. The survivors were positive saturation of a user estimate (``combiner.sv`` line 74), the table loader's upper user bound, a decision-read interlock in the combiner, a pass-timing compare in the scheduler, an inverted clock at one lane's accumulator gate, an inverted test enable at one lane's clock gate, the ingress reset's synchronizer into the core domain held inactive, and a loader start interlock. The first is a corner that no run reached, since every run's gains kept the estimates well inside 16 bits. The bench was given runs that drive the saturation points, and each other survivor is answered in the verification document.
