# Vetchling-MUD

Vetchling-MUD is the uplink interference canceller of one 5 MHz WCDMA carrier in a small-cell NodeB receiver. In each block of 256 chips it cancels up to 3 high-rate users one after another and then the voice users in two partial parallel stages, and returns every user's soft symbols and the final residual. The block is one flat level, `vetchling`, in IHP SG13G2, with 16 SRAM macros and 8 lanes. It ships in two revisions, the base at 132.48 MHz and a second revision at 138.24 MHz made by timing ECO rounds on the base's routed database. The derivative `vetchling_lanes12` is the same RTL at 12 lanes for the full load of 3 high-rate and 20 voice users, with its own two revisions.

![Routed layout of the base](doc/images/layout.png)

The base's routed layout of commit 41a17c5, its 69 spare islands marked in magenta: antenna 0's buffers along the north edge, antenna 1's along the south, the regeneration sums at the centre, ingress pins west and egress pins east.

## Targets

| Target | Specification | `vetchling` | `vetchling_eco` | `vetchling_lanes12` | `vetchling_lanes12_eco` |
|---|---|---|---|---|---|
| Core clock period | 7.548 ns, then 7.233 ns | 7.548 ns | 7.233 ns | 7.548 ns | 7.233 ns |
| Setup, worst | not negative | +0.562 ns | +0.531 ns | +0.428 ns | +0.441 ns |
| Hold, worst | not negative | +0.097 ns | +0.097 ns | +0.099 ns | +0.099 ns |
| Energy per core cycle, typical | at most 920 pJ | 899.8 pJ | 897.2 pJ | 1,034.8 pJ (1) | 1,031.5 pJ (1) |
| Full load within a block | at most 8,192 cycles | 7,752 | 7,752 | 6,572 | 6,572 |
| Cells at synthesis | planned 81,000 and 99,000 (2) | 81,135 | 81,135 | 99,837 | 99,837 |
| Die area | at most 5,576,000 um2 (3) | 5,575,579 um2 | 5,575,579 um2 | 6,205,509 um2 | 6,205,509 um2 |
| ECO changes | at most 2,995 and 3,655 | none | 71 | none | 183 |
| Spare islands, cells | about 1 to 2% of instances | 69, 1,104 | 69, 1,104 | 81, 1,296 | 81, 1,296 |
| Core insertion delay (4) | at most 3.0 ns | 2.489 ns | 2.489 ns | 2.471 ns | 2.473 ns |
| Core skew over every sink (4) | at most 0.6 ns | 0.451 ns | 0.451 ns | 0.401 ns | 0.402 ns |
| SRAM clock pins outside 0.20 to 0.25 ns (4) | design target, none | 3 of 20 | 3 of 20 | 5 of 20 | 5 of 20 |
| Scan chains shifting on the routed netlist (4) | 16 | 16 | 16 | 16 | 16 |
| Reset captures split by a timed sweep (4) | none | none | none | none | none |
| Bench lines, branches (5) | 90%, 90% | 98.5%, 97.5% | 98.5%, 97.5% | 98.5%, 97.6% | 98.5%, 97.6% |
| Mutants caught, all and control (5) | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 |
| Static IR drop, worst rail (5) | at most 3% | 0.151% | 0.157% | 0.135% | 0.140% |
| DRC main rules, LVS, antennas (5) | clean | clean | clean | clean | clean |
| Sign-off with the release bars (5) | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Figures are sign-off's, on its own extraction, from the record runs of the four layouts of commit 41a17c5 (runs 83 to 86, [runs/026-short-core-reset.rst](runs/026-short-core-reset.rst)), unless marked (4), which are the project's checks on the same layouts (run 82, and run 94 for the second revisions' timed sweep; all of them again in the release run, run 96). (1) The derivative's energy is recorded without a bound. (2) The plan's first estimate of about 33,000 cells left out the datapath widths, the buffers and queues in flip-flops and the registers at the macros, and was corrected at RTL freeze (specification, section Size). (3) The derivative's outline has a goal of its own, at most 6,206,000 um2. The ECO caps are 3% of each first revision's placed instances without filler and spares. (5) Release 1.9's clean-clone run of every check with the release bars (run 96, [runs/029-release-run.rst](runs/029-release-run.rst)), on layouts with the same DEF MD5 as the record runs'. The kit's extra DRC rules, which a release of this size leaves out, found no marker on any of the four layouts (runs 89, 90, 92 and 93); see What stays open.

## Releases

Release 1.9 is commit f6968bb, signed off in run 96 by one clean-clone `make signoff SIGNOFF_FLAGS=--release` with four SIGNOFF PASS verdicts and exit 0, in 10,422 s; its four routed DEFs have the MD5 of the layouts in the table, which are release 1.8's ([runs/029-release-run.rst](runs/029-release-run.rst)):

- `SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults`
- `SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults`
- `SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults`
- `SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults`

Release 1.9 keeps release 1.8's RTL and layouts and adds to the bench. No run of release 1.8's bench had a block waiting in each input buffer at once, so a packet parser that started the later of two waiting blocks first passed every test. The bench scene `buffer_order` (commit 4b9ab81), run as `+test=overflow+buffer_order`, holds egress so that two blocks wait at once, in each order of the two buffers, and checks that every block runs and that the STATUS packets come in the order of the SAMPLES packets; it fails on such a parser at 8 and 12 lanes and at both core periods, and passes on the RTL ([runs/028-buffer-order.rst](runs/028-buffer-order.rst)). The interface states the order (section Where requests meet). Its release run also ran the timed reset sweep on the second revisions (`make reset-split-eco`, commit 035ba28). Earlier releases and their faults: [doc/release-notes.rst](doc/release-notes.rst).

## What stays open

- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells although every configuration asks for them, so they run in sign-off runs of their own: on the four layouts of release 1.8, which release 1.9 keeps with the same DEF MD5, 862 rules found no marker (runs 89, 90, 92 and 93). The row stands in `signoff/pending` with a reason that starts with 'tool:'.
- SRAM clock pins under the design target of 0.20 to 0.25 ns of lead: three of the base's at 0.198 to 0.199 ns and five of the derivative's at 0.157 to 0.184 ns, the same on each second revision's frozen tree. Hold into the SRAMs is met. The rows stand in `signoff/pending`.
- The derivative meets its mutant bars at exactly 26 of 30 and 15 of 20. Its survivors are argued in [doc/verification.rst](doc/verification.rst); one argument rests on traces, not on a proof.
- The timed reset sweep runs at the slow corner and one phase of the two clocks; release 1.9's run swept all four routed databases, each second revision at 7.233 ns, with no split (run 96). Metastability is not modelled.
- The bench's short core reset scene gives the same 30 pulse times for every seed; it was run by hand at both core periods (run 91), and the bench list runs it at 7.548 ns alone.
- The bench's buffer order scene runs in the bench list at 7.548 ns and seed 1 alone, after the overflow run, and places the two waiting blocks at one set of times in each of its two rounds; it was run by hand at both core periods and seeds 1 to 5 (run 95).
- The packet parser's and the ingress FIFO's registers stay ungated: the parser's reset is the AND of two resets, which synthesis does not take as a reset, and the FIFO's words are read under the crossing bound.
- The block holds no metal or active fill, and its density is not checked; the chip's fill must meet the kit's density rules ([doc/integration.rst](doc/integration.rst), Fill).
- Glitch power is left out, since the workload's activity comes from a simulation without cell delays.
- From some random power-up states an edge-driven simulation never ends block 0, since the reset never falls; silicon's level-sensitive reset clears that state ([doc/verification.rst](doc/verification.rst), Random power-up states).

## Building

- `make ci` is the test command that `.ci/run` runs: the RTL checks, the flow to global placement with scan, and the equivalence, scan and reset checks, for both tops.
- `make route` and `make eco` build the first and second revision, and `make handoff` and `make handoff-eco` write their views for the chip.
- `make signoff` builds, checks and signs off the four configurations from a clean checkout, and `SIGNOFF_FLAGS=--release` applies the release bars.
- `make TOP=vetchling_lanes12 <target>` runs a target on the derivative.

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, KLayout and Verilator. Every target is in [doc/build.rst](doc/build.rst), and the synthesis, layout, simulation and equivalence tools in [tools/README.rst](tools/README.rst).

## Documents

[Specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [verification](doc/verification.rst), [design review](doc/design_review.rst), [build](doc/build.rst), [release notes](doc/release-notes.rst) and [runs](runs/index.rst).
