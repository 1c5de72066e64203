The buffer order scene (run 95)
===============================

Fault
-----

A one-line fault in the packet parser passed every run of the bench: ``other_waiting`` taking the other input buffer
as waiting when it is in any state but ``BUFFER_WAITING``. Of two blocks waiting at once, one in each input buffer,
the fault starts the later one first. No run of the bench ever had both buffers waiting. With the parser instrumented
outside ``rtl/`` to print both buffers' states whenever a buffer's 512 words were complete, the twelve runs gave 181
such events at 8 lanes and 186 at 12, and only the two of the new scene found the other buffer waiting. The overflow
run, which holds egress while blocks arrive, lets egress run again before a third block has filled the
buffer that the first block freed.

Scene
-----

``+test=buffer_order`` (verification document, section Runs) holds ``egr_ready`` low, so that a block that ends frees
its input buffer and offers its STATUS packet while the next block cannot start before the packer has read that
SYMBOLS packet. A third SAMPLES packet then fills the freed buffer while the second waits in the other. Round 0 has
the earlier block waiting in input buffer 1 and round 1 in buffer 0, as the instrumented parser showed. Egress runs
again 0.5 us after the third block's words can have been parsed; every block must run, and the STATUS packets must
come in the order of the SAMPLES packets. The scene follows the overflow run in ``+test=overflow+buffer_order
+seed=1`` at both lane counts, since the bench list holds at most twelve runs. The interface now states the outcome
(section Where requests meet: of two waiting SAMPLES packets the one that arrived first starts first).

Run 95
------

On copies of commit 1ea6b12 with the faulty line, sign-off's bench check passed all twelve runs at 8 and at 12 lanes.
With the bench of commit 4b9ab81 the joined run fails on the faulty copy at both lane counts and the other eleven
pass. In round 0 the third block's STATUS packet comes first; the scoreboard then takes the second block as dropped
while a buffer was free, expects a dropped block in the counters, and fails again when the second block's STATUS
packet names a block that can no longer run.

On the tree of commit 4b9ab81, sign-off's check of lock, design, bench, coverage and mutants (``make bench`` and
``make TOP=vetchling_lanes12 bench``, in the working checkout) passed for both tops:

===================== ======================== ======================== ================= =================
Top                   lines                    branches                 mutants, all      mutants, control
===================== ======================== ======================== ================= =================
``vetchling``         98.481% (1,880 of 1,909) 97.549% (796 of 816)     28 of 30          20 of 20
``vetchling_lanes12`` 98.482% (1,881 of 1,910) 97.552% (797 of 817)     26 of 30          15 of 20
===================== ======================== ======================== ================= =================

Release 1.8's run gave 98.4% and 97.3% in each configuration (run 88). The mutant draws gave the same figures and the
same survivors as before: 22 and 26 at 8 lanes; 1, 2, 7, 21, 91, 98, 99, 104 and 108 at 12, with 10, 12 and 31 set
aside by rule. ``tests/bench_selftest.sh`` (``make bench-selftest``, part of ``make ci``) now also runs the scene on
the RTL, which passes both rounds, and on a copy with the faulty line, which fails in round 0. The joined run took
503 us of simulated time at 8 lanes, against 280 us for the overflow run alone, and 1.6 s in Verilator.

The scene alone was also run by hand with sign-off's bench builds, at seeds 1 to 5 and at both core periods (7.548
and 7.233 ns), at 8 and 12 lanes: all 20 runs pass on the RTL of commit 4b9ab81, and all 20 fail on the faulty copy
with the second block of round 0 not run. Round 0's failure leaves the scoreboard out of step, so round 1 is not
judged in those runs; a copy of the bench that runs round 1 alone fails on the faulty copy too (8 lanes, seeds 1 and
2, with the second block of round 1 not run).

``runs/excerpts/run95-buffer-order.txt`` holds the lines of these runs.
