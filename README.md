# Vetchling-MUD

Vetchling-MUD is the uplink interference canceller of one 5 MHz WCDMA carrier in a small-cell NodeB receiver. In each block of 256 chips it cancels up to 3 high-rate users one after another and then the voice users in two partial parallel stages, and returns every user's soft symbols and the final residual. The block is one flat level, `vetchling`, in IHP SG13G2, with 16 SRAM macros and 8 lanes. It ships in two revisions, the base at 132.48 MHz and a second revision at 138.24 MHz made by timing ECO rounds on the base's routed database. The derivative `vetchling_lanes12` is the same RTL at 12 lanes for the full load of 3 high-rate and 20 voice users, with its own two revisions.

![Routed layout of the base](doc/images/layout.png)

The base's routed layout of release 1.6, its 66 spare islands marked in magenta: antenna 0's buffers along the north edge, antenna 1's along the south, the regeneration sums at the centre, ingress pins west and egress pins east.

## Targets

| Target | Specification | `vetchling` | `vetchling_eco` | `vetchling_lanes12` | `vetchling_lanes12_eco` |
|---|---|---|---|---|---|
| Core clock period | 7.548 ns, then 7.233 ns | 7.548 ns | 7.233 ns | 7.548 ns | 7.233 ns |
| Setup, worst | not negative | +0.550 ns | +0.580 ns | +0.376 ns | +0.497 ns |
| Hold, worst | not negative | +0.069 ns | +0.069 ns | +0.115 ns | +0.115 ns |
| Energy per core cycle, typical | at most 920 pJ | 905.9 pJ | 903.2 pJ | 1,039.7 pJ (1) | 1,036.4 pJ (1) |
| Full load within a block | at most 8,192 cycles | 7,752 | 7,752 | 6,572 | 6,572 |
| Bench lines, branches | 90%, 90% | 98.4%, 97.3% | 98.4%, 97.3% | 98.4%, 97.3% | 98.4%, 97.3% |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 27 of 30, 20 of 20 (2) | 27 of 30, 20 of 20 (2) | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 |
| Cells at synthesis | planned 81,000 and 99,000 (3) | 79,715 | 79,715 | 98,541 | 98,541 |
| Die area | at most 5,576,000 um2 (4) | 5,575,579 um2 | 5,575,579 um2 | 6,205,509 um2 | 6,205,509 um2 |
| ECO changes | at most 2,928 and 3,591 | none | 65 | none | 88 |
| Spare islands, cells | about 1 to 2% of instances | 66, 1,056 | 66, 1,056 | 80, 1,280 | 80, 1,280 |
| Core insertion delay (5) | at most 3.0 ns | 2.404 ns | 2.404 ns | 2.494 ns | 2.513 ns |
| Core skew over every sink (5) | at most 0.6 ns | 0.553 ns | 0.553 ns | 0.434 ns | 0.452 ns |
| SRAM clock pins outside 0.20 to 0.25 ns (5) | design target, none | 0 of 20 | 0 of 20 | 1 of 20 | 1 of 20 |
| Static IR drop, worst rail | at most 3% | 0.131% | 0.136% | 0.113% | 0.117% |
| DRC main rules, LVS, antennas | clean | clean | clean | clean | clean |
| DRC extra rules (6) | clean | clean (run 58) | clean (run 60) | clean (run 59) | clean (run 61) |
| Scan chains shifting on the routed netlist | 16 | 16 | 16 | 16 | 16 |
| Routed netlist proved equal to the RTL | proved | proved | proved | proved | proved |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Figures are sign-off's, on its own extraction, from the release run of release 1.6 (run 62), unless marked (5), which are the project's clock report in the same run. (1) The derivative's energy is recorded without a bound. (2) 28 of 30 with the bench of commit 9fb8709, after the release. (3) The plan's first estimate of about 33,000 cells left out the datapath widths, the buffers and queues in flip-flops and the registers at the macros, and was corrected at RTL freeze (specification, section Size). (4) The derivative's outline has a goal of its own, at most 6,206,000 um2. The ECO caps are 3% of each first revision's placed instances without filler and spares. (6) Sign-off runs without `--release` on the release's layouts (runs 58 to 61), since a release leaves the extra rules out.

## Release 1.6

Release 1.6 is commit 21fcd94. In run 62 ([runs/023-release-run.rst](runs/023-release-run.rst)) a clean clone beside the locked limits ran `make signoff SIGNOFF_FLAGS=--release` once, in 7,479 s, with exit 0:

- `SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults`
- `SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults`
- `SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults`
- `SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults`

Every project check passed on the four routed netlists and failed on its bad inputs. Since release 1.5: spare islands in both tops for metal-only changes (specification, section Spare cells; integration notes, Metal-only changes), the stage scheduler's dead register removed, the reset synchronizers' test bypass as a multiplexer cell, route repair no longer timing changed nets on stale parasitics, and the base's SRAM clock feeds trimmed on the routed extraction. Changes and earlier releases: [doc/release-notes.rst](doc/release-notes.rst).

## What stays open

- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells although every configuration asks for them, so they ran in sign-off runs of their own on the release's layouts (table note 6). The row stands in `signoff/pending` with a reason that starts with 'tool:'.
- One SRAM clock pin of the derivative leads by 0.183 ns, under the design target of 0.20 to 0.25 ns, and so does its second revision on the frozen tree. Hold into the SRAMs is met. The rows stand in `signoff/pending`.
- The derivative meets its mutant bars at exactly 26 of 30 and 15 of 20. Its survivors are argued in [doc/verification.rst](doc/verification.rst); one argument rests on traces, not on a proof.
- The packet parser's 828 and the ingress FIFO's 952 registers stay ungated, since either would need an RTL change.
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
