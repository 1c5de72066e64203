# options of laypnr's own tree builder: a bound on all skew, so that the tree does not spend skew on data paths, and
# copies of clock gates toward the leaves, so that their enables see nearly the registers' latency
set cts_tool_options {-max_skew 0.3 -clone_clock_gates}
