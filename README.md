# Vetchling-MUD

Vetchling-MUD is the uplink interference canceller of one 5 MHz WCDMA carrier in a small-cell NodeB receiver. In each block of 256 chips it cancels up to 3 high-rate users one after another and then the voice users in two partial parallel stages, and returns every user's soft symbols and the final residual. The block is one flat level, `vetchling`, in IHP SG13G2, with 16 SRAM macros and 8 lanes. It ships in two revisions, the base at 132.48 MHz and a second revision at 138.24 MHz made by timing ECO rounds on the base's routed database. The derivative `vetchling_lanes12` is the same RTL at 12 lanes for the full load of 3 high-rate and 20 voice users, with its own two revisions.

![Routed layout of the base](doc/images/layout.png)

The base's routed layout of commit a02dca4 (not a release), its 64 spare islands marked in magenta: antenna 0's buffers along the north edge, antenna 1's along the south, the regeneration sums at the centre, ingress pins west and egress pins east.

## Targets

| Target | Specification | `vetchling` | `vetchling_eco` | `vetchling_lanes12` | `vetchling_lanes12_eco` |
|---|---|---|---|---|---|
| Core clock period | 7.548 ns, then 7.233 ns | 7.548 ns | 7.233 ns | 7.548 ns | 7.233 ns |
| Setup, worst | not negative | +0.920 ns | +0.702 ns | +0.433 ns | +0.429 ns |
| Hold, worst | not negative | +0.129 ns | +0.129 ns | +0.080 ns | +0.080 ns |
| Energy per core cycle, typical | at most 920 pJ | 888.2 pJ | 885.6 pJ | 1,025.0 pJ (1) | 1,021.8 pJ (1) |
| Full load within a block | at most 8,192 cycles | 7,752 | 7,752 | 6,572 | 6,572 |
| Bench lines, branches | 90%, 90% | 98.4%, 97.1% | 98.4%, 97.1% | 98.4%, 97.3% | 98.4%, 97.3% |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 26 of 30, 15 of 20 | 26 of 30, 15 of 20 |
| Cells at synthesis | planned 81,000 and 99,000 (2) | 80,321 | 80,321 | 98,591 | 98,591 |
| Die area | at most 5,576,000 um2 (3) | 5,575,579 um2 | 5,575,579 um2 | 6,205,509 um2 | 6,205,509 um2 |
| ECO changes | at most 2,937 and 3,582 | none | 74 | none | 68 |
| Core insertion delay (4) | at most 3.0 ns | 2.372 ns | 2.372 ns | 2.476 ns | 2.476 ns |
| Core skew over every sink (4) | at most 0.6 ns | 0.417 ns | 0.417 ns | 0.421 ns | 0.421 ns |
| SRAM clock pins outside 0.20 to 0.25 ns (4) | design target, none | 5 of 20 | 5 of 20 | 1 of 20 | 1 of 20 |
| Static IR drop, worst rail | at most 3% | 0.101% | 0.106% | 0.166% | 0.173% |
| DRC main rules, LVS, antennas | clean | clean | clean | clean | clean |
| DRC extra rules (5) | clean | clean | not run | clean | not run |
| Scan chains shifting on the routed netlist | 16 | 16 | 16 | 16 | 16 |
| Routed netlist proved equal to the RTL | proved | proved | proved | proved | proved |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Figures are sign-off's, on its own extraction, from the release run of release 1.5 (run 49), unless marked (4), which are the project's clock report in the same run. (1) The derivative's energy is recorded without a bound. (2) The plan's first estimate of about 33,000 cells left out the datapath widths, the buffers and queues in flip-flops and the registers at the macros, and was corrected at RTL freeze (specification, section Size). (3) The derivative's outline has a goal of its own, at most 6,206,000 um2. The ECO caps are 3% of each first revision's placed instances without filler, as counted on the layouts of releases 1.2 and 1.3. (5) Sign-off runs without `--release` (runs 46 and 50), since a release leaves the extra rules out.

## Release 1.5

Release 1.5 is commit 49f71a0. In run 49 ([runs/020-release-run.rst](runs/020-release-run.rst)) a clean clone beside the locked limits ran `make signoff SIGNOFF_FLAGS=--release` once, in 7,925 s, with exit 0:

- `SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults`
- `SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults`
- `SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults`
- `SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults`

Every project check passed on the four routed netlists and failed on its bad inputs. The release ran the main DRC rules only (table note 5). Changes and earlier releases: [doc/release-notes.rst](doc/release-notes.rst).

## After release 1.5: spare cells (not a release)

The present main is not released; release 1.5 at commit 49f71a0 remains the released state and the targets table is its own. Commit c4b5f8b removes a dead register pair of the stage scheduler, so the derivative's size report passes its cross-check. Commit 9c7d202 adds spare islands to both tops (64 islands and 1,024 cells on the base, 80 and 1,280 on the derivative), placed by query after the first global placement, with their flip-flops on `clk`, the core reset and the scan chains (specification, section Spare cells); the layout pictures mark them in magenta. The ECO caps are recounted without spares: 2,941 and 3,602. On commit 9c7d202's layouts, sign-off without the bench and the DRC passed every other group on the base and its second revision (run 52) and failed the derivative's crossings and electrical checks (run 53, [runs/021-spare-cells.rst](runs/021-spare-cells.rst)); the fanout miss is fixed, the crossing is not. On commit a02dca4's layouts the base and its second revision passed again (run 54). Not run on the new layouts: the release run, the main and the extra DRC rules, and the project's checks of `make signoff`.

## What stays open

- Release 1.6 (spare cells) is not made: no `make signoff --release` and no DRC, main or extra rules, on the four new layouts.
- The derivative's new netlist feeds `rst_n` into the core reset tree through the synchronizer's test-mode gate (an AOI with `rst_n` on one input), so sign-off's crossing check fails on it (run 53); its layouts with spares miss hold at the fast corner on one scan path, by 6 ps and 11 ps at sign-off (run 55).

- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells although every configuration asks for them, so they ran in sign-off runs of their own on the two first revisions and were not run on the second revisions (table note 5). The row stands in `signoff/pending` with a reason that starts with 'tool:'.
- The SRAM clock lead misses its design target of 0.20 to 0.25 ns at 5 of 20 pins of the base (0.156 to 0.198 ns) and 1 of 20 of the derivative (0.182 ns), and so do their second revisions on the frozen trees. Hold into the SRAMs is met. The rows stand in `signoff/pending`.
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
