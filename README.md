# Vetchling-MUD

Vetchling-MUD is the uplink interference canceller of one 5 MHz WCDMA carrier in a small-cell NodeB receiver. In each block of 256 chips it cancels up to 3 high-rate users one after another and then the voice users in two partial parallel stages, and returns every user's soft symbols and the final residual. The block is one flat level, `vetchling`, in IHP SG13G2, with 16 SRAM macros and 8 lanes. It ships in two revisions, the base at 132.48 MHz and a second revision at 138.24 MHz made by timing ECO rounds on the base's routed database. The derivative `vetchling_lanes12` is the same RTL at 12 lanes for the full load of 3 high-rate and 20 voice users, with its own two revisions.

![Routed layout of the base](doc/images/layout.png)

The base's routed layout of commit 5b4a3db, its 69 spare islands marked in magenta: antenna 0's buffers along the north edge, antenna 1's along the south, the regeneration sums at the centre, ingress pins west and egress pins east.

## Targets

| Target | Specification | `vetchling` | `vetchling_eco` | `vetchling_lanes12` | `vetchling_lanes12_eco` |
|---|---|---|---|---|---|
| Core clock period | 7.548 ns, then 7.233 ns | 7.548 ns | 7.233 ns | 7.548 ns | 7.233 ns |
| Setup, worst | not negative | +0.542 ns | +0.705 ns | +0.128 ns | +0.202 ns |
| Hold, worst | not negative | +0.079 ns | +0.079 ns | +0.041 ns | +0.041 ns |
| Energy per core cycle, typical | at most 920 pJ | 911.4 pJ | 908.6 pJ | 1,033.4 pJ (1) | 1,030.1 pJ (1) |
| Full load within a block | at most 8,192 cycles | 7,752 | 7,752 | 6,572 | 6,572 |
| Bench lines, branches | 90%, 90% | 98.4%, 97.3% | 98.4%, 97.3% | 98.4%, 97.3% | 98.4%, 97.3% |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 |
| Cells at synthesis | planned 81,000 and 99,000 (2) | 80,899 | 80,899 | 99,902 | 99,902 |
| Die area | at most 5,576,000 um2 (3) | 5,575,579 um2 | 5,575,579 um2 | 6,205,509 um2 | 6,205,509 um2 |
| ECO changes | at most 2,978 and 3,650 | none | 55 | none | 61 |
| Spare islands, cells | about 1 to 2% of instances | 69, 1,104 | 69, 1,104 | 81, 1,296 | 81, 1,296 |
| Core insertion delay (4) | at most 3.0 ns | 2.504 ns | 2.504 ns | 2.586 ns | 2.586 ns |
| Core skew over every sink (4) | at most 0.6 ns | 0.568 ns | 0.570 ns | 0.473 ns | 0.473 ns |
| SRAM clock pins outside 0.20 to 0.25 ns (4) | design target, none | 3 of 20 | 3 of 20 | 0 of 20 | 0 of 20 |
| Scan chains shifting on the routed netlist | 16 | 16 | 16 | 16 | 16 |
| Reset captures split by a timed sweep (4) | none | none | not run | none | not run |
| Static IR drop, worst rail | at most 3% | 0.115% | 0.120% | 0.117% | 0.122% |
| DRC main rules, LVS, antennas | clean | clean | clean | clean | clean |
| DRC extra rules (5) | clean | clean (run 75) | not run | not run | not run |
| Routed netlist proved equal to the RTL | proved | proved | proved | proved | proved |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Figures are sign-off's, on its own extraction, from the release run of release 1.7 (run 74), unless marked (4), which are the project's checks in the same run (the sweep runs on the first revisions). (1) The derivative's energy is recorded without a bound. (2) The plan's first estimate of about 33,000 cells left out the datapath widths, the buffers and queues in flip-flops and the registers at the macros, and was corrected at RTL freeze (specification, section Size). (3) The derivative's outline has a goal of its own, at most 6,206,000 um2. The ECO caps are 3% of each first revision's placed instances without filler and spares. (5) A sign-off run without `--release` on the release's base layout (run 75), since a release leaves the extra rules out; the other three layouts were not run with them.

## Release 1.7

Release 1.7 is commit b32e368. In run 74 ([runs/025-release-run.rst](runs/025-release-run.rst)) a clean clone beside the locked limits ran `make signoff SIGNOFF_FLAGS=--release` once, in 14,869 s, with exit 0:

- `SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults`
- `SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults`
- `SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults`
- `SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults`

Every project check passed on the four routed netlists and failed on its bad inputs, the timed reset sweep among them.

## Since release 1.6

Release 1.6 (commit 21fcd94, run 62) is superseded by release 1.7: its RTL took stale carry words after a record rewrite, lost a block's last sample word at an ingress reset just after the packet's last beat, and let each reset's copy in the other clock domain clear registers in mid-cycle that the other reset alone clears. The mend is one change of the RTL (commits 6199794 and 7a1e036), laid out once by a new run of all four configurations rather than by spare cells ([runs/024-reset-domains-and-carry.rst](runs/024-reset-domains-and-carry.rst)). The bench runs `+test=config+carry_rewrite` and `+test=ingress_reset+last_beat_reset` and the timed gate-level sweep `make reset-split` fail on release 1.6 and pass on the mended RTL. Changes and earlier releases: [doc/release-notes.rst](doc/release-notes.rst).

## What stays open

- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells although every configuration asks for them, so they run in sign-off runs of their own on the release's layouts: the base's passed (run 75), the other three were not run in time for this release. The row stands in `signoff/pending` with a reason that starts with 'tool:'.
- Three SRAM clock pins of the base lead by 0.178 and 0.187 ns, under the design target of 0.20 to 0.25 ns, and so do those of its second revision on the frozen tree. Hold into the SRAMs is met. The rows stand in `signoff/pending`. The derivative's 20 pins lie inside the target.
- The derivative meets its mutant bars at exactly 26 of 30 and 15 of 20. Its survivors are argued in [doc/verification.rst](doc/verification.rst); one argument rests on traces, not on a proof.
- The timed reset sweep runs at the slow corner and one phase of the two clocks, on the first revisions; metastability is not modelled.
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
