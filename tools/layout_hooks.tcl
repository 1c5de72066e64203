# options of laypnr's own tree builder: a bound on all skew, so that the tree does not spend skew on data paths,
# copies of clock gates toward the leaves, so that their enables see nearly the registers' latency, and a slew aim of
# 0.105 ns at the register clock pins (slow corner). Left to the libraries' pace (83.6 ps), the aim was met with
# sg13g2_buf_8 leaves wherever the rows had room, and the base of commit 08ba163 took 1,169 of them against 359 in
# release 1.7, for 1.3 mW more clock power and an energy of 920.5 pJ a cycle over its bound of 920
set cts_tool_options {-max_skew 0.3 -clone_clock_gates -max_slew 0.105}
