# Vetchling-MUD

Vetchling-MUD is the uplink interference canceller of one 5 MHz WCDMA carrier in a small-cell NodeB receiver. In each block of 256 chips, taken from two antennas at two samples per chip, it cancels up to 3 high-rate users (SF 8) one after another and then up to 18 voice users (SF 64 to 256, four fingers each, at the built lane count of 8) in two partial parallel stages. It returns every user's soft symbols and the final residual. The block is one flat level, `vetchling`, in IHP SG13G2, with 16 SRAM macros. It ships in two revisions: the base at 132.48 MHz, and a second revision at 138.24 MHz made by timing ECO rounds on the base's routed database.

![Routed layout of the base revision](doc/images/layout.png)

The picture shows the base revision's routed design of release 1.1 (runs 30 and 31 in [runs/index.rst](runs/index.rst)): antenna 0's buffers along the north edge, antenna 1's along the south edge, the regeneration sums at the centre, ingress pins on the west edge and egress pins on the east. The second revision looks the same at this scale ([doc/images/layout_eco.png](doc/images/layout_eco.png)); its ECO round resized 34 cells.

## Release 1.1

Release 1.1 is commit c247010. It cuts the block's energy per core cycle by 13% with the same function, outline, pins, SRAM places, supply grid and limits as release 1.0. Synthesis now gates the clock of 2,662 registers that held through a multiplexer, and the clock tree below the trunk was rebuilt with four placed branches and gate copies grown by nearest neighbours ([runs/011-clock-power.rst](runs/011-clock-power.rst)). In run 32 ([runs/012-release-run.rst](runs/012-release-run.rst)) a clean clone, placed beside the project's locked limits with `build/` an empty cache folder, ran `make signoff SIGNOFF_FLAGS=--release` once, which built both revisions, signed them off with the release bars and ran the project's checks:

- base, `signoff/vetchling.toml`: **SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults**
- second revision, `signoff/vetchling_eco.toml`: **SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults**

In the same run the project's own checks passed on both routed netlists: scan shift of all 16 chains, the four-state reset check, the clock report and its bad-input run, the frozen-grid check and its bad-input run, and the proof chain of each routed netlist against the RTL with its bad-input runs. The integration check of the handed views failed on both revisions (listed below), so `make signoff` ended with exit 2. Nothing stands in `signoff/pending`. The commits after c247010 change documents, pictures and records only.

The RTL is that of commit dd18ad3, unchanged since release 1.0, with `LANES` = 8: 80,321 cells at synthesis, 14,798 registers, a die of 2979.84 x 1871.10 um. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Release 1.0 (commit b711f11) stays buildable: `git checkout b711f11` and `make signoff` rebuild it and sign it off. Its configuration includes the limits of its day, so under the present lock its lock check fails and its energy of 1,026 pJ per cycle misses the goal.

## Targets

Figures are sign-off's, on its own extraction, from the release run (run 32) unless the row says otherwise; release 1.0's are from its release run (run 27).

| Target | Specification | Base (7.548 ns) | Second revision (7.233 ns) | Run | State |
|---|---|---|---|---|---|
| Energy per core cycle on the workload, typical corner | at most 920 pJ | 889.2 pJ (117.81 mW); release 1.0: 1,026.4 pJ (135.98 mW) | 886.6 pJ (122.57 mW); release 1.0: 1,023.5 pJ (141.51 mW) | 32, 27 | met |
| Full load within a block | at most 8,192 cycles | 7,752 cycles (3 high-rate and 18 voice users) | same RTL | 32 | met |
| Bench, coverage | every run passes, 90% of lines and branches | 16 of 16 pass, lines 98.4%, branches 97.1% | same | 32 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 100% | same | 32 | met |
| Cells | planned 81,000 (corrected at RTL freeze from a first estimate of about 33,000, which left out the datapath widths, the buffers and queues in flip-flops and the registers at the macros; specification, section Size) | 80,321 at synthesis; size check passes | same netlist, 34 cells resized | 32 | met |
| Die area | at most 5,576,000 um2 | 5,575,579 um2 (2979.84 x 1871.10 um) | same outline | 32 | met |
| SRAM macros | 16 | 16, in release 1.0's places | 16, in the base's places | 32 | met |
| Core clock, setup | 7.548 ns, then 7.233 ns | +0.620 ns | +0.550 ns | 32 | met |
| Hold, slow and fast corners, both modes | no negative slack | +0.111 ns worst | +0.111 ns worst | 32 | met |
| Clock gate enables at 7.233 ns | closed in the base, since the rounds leave the gates | +0.78 ns worst over 1,549 gates (flow's report) | +0.78 ns | 32 | met |
| ECO changes | at most 3% of the base's 98,875 placed instances without filler: 2,966 | none | 36 (34 resized, 2 of them also moved), one round | 32 | met |
| Frozen for the ECO | outline, pins, pin order, macros, grid, clock tree | none | frozen check, macros and grid equal (project's check) | 32 | met |
| Core insertion delay | at most 3.0 ns | 2.244 ns (project's clock report) | 2.246 ns | 32 | met |
| Core skew, every sink | at most 0.6 ns | 0.436 ns (project's clock report), 0.307 ns by sign-off | 0.435 ns, 0.306 ns by sign-off | 32 | met |
| SRAM clock lead | design target 0.20 to 0.25 ns | 0.203 to 0.283 ns | same | 32 | target missed at 0.283 ns |
| Static IR drop | 3% per rail | 0.100% worst rail | 0.105% worst rail | 32 | met |
| Outline, pins | release 1.0's | 2979.8 x 1871.1 um, all 156 pins in release 1.0's places | same | 32 | met |
| Signal layers | Metal1 to Metal5 | routing check passes | routing check passes | 32 | met |
| DRC, LVS, antennas | clean | clean | clean | 32 | met |
| Scan | full scan, 16 chains, one clock domain each | 16 chains shift on the routed netlist | same | 32 | met |
| Controls known after reset | no unknown control output | four-state simulation passes on the routed netlist | same | 32 | met |
| Equivalence with the RTL | routed netlist proved | proved through the stitched netlist with `scan_en` and `test_mode` at 0 | same proofs on its own netlist | 32 | met |
| Subtract turnaround | at most 12 cycles | assertion holds in every bench run | same RTL | 32 | met |

## What stays open

- `make integration-check` fails on both revisions: the handed SDC's worst functional setup slack at the typical and fast corners is 8 to 54 ps above the flow's, against the check's bound of 5 ps, because the egress outputs' budget counts from a different reference register in the handed SDC (all corners) than in the flow's report (one corner). Slack there is above 2.6 ns. The slow corner and the shift mode agree within 1.3 ps ([doc/integration.rst](doc/integration.rst), Integration check).
- Capture under `test_mode` is no longer proved equal to the RTL for the 2,662 gated registers; `make equivalence-test-mode-bad` shows where that proof fails.
- The packet parser's 828 and the ingress FIFO's 952 registers stay ungated: the parser's reset is the AND of two resets, which synthesis does not take as a reset, and the FIFO's words are read under the crossing bound. Either would need an RTL change.
- The SRAM clock pins lead the registers by up to 0.283 ns, over the 0.25 ns design target; hold into the SRAMs is met.
- The kit's extra DRC rules and metal density are not run on the block, and it holds no metal fill ([doc/integration.rst](doc/integration.rst), Fill). Glitch power is left out, since the workload's activity comes from a simulation without cell delays.
- Sign-off's rtl check rests 839 of its 48,276 compare points (adders and multipliers) on random cycles; the proofs of `make equivalence` and `make equivalence-final` cover them.
- Two mutants survive in the stage scheduler; each is argued equivalent on every reachable state in [doc/verification.rst](doc/verification.rst) and stays listed.
- The router's noise estimate names the top net of the ingress-domain reset tree; sign-off does not judge noise ([runs/007-base-closure.rst](runs/007-base-closure.rst)).

## Building

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutation checks, the flow through global placement with scan stitched, the floorplan and scan check, equivalence of the stitched netlist with the RTL, sign-off's early checks on the placed DEF, the scan shift and reset checks, and their self-tests (194 s in a clean clone at commit 2ee78c4, with an empty HOME). `make flow` continues to the trial clock tree and times both modes behind it, `make route` builds the base's routed database, DEF and GDS, `make eco` builds the second revision from it, `make handoff` and `make handoff-eco` write each revision's views for the chip (GDS, LEF, Liberty for each corner, netlist, SPEF, the stand-alone SDC of each mode and the pin order), and `make signoff` does all of that from a clean checkout and then signs off both configurations and runs the project's own checks on both routed netlists. `SIGNOFF_FLAGS=--release` applies the release bars. `make views` and `make views-eco` copy the small views into `views/`, and `make integration-check` (`-eco`) times the handed views in OpenSTA against the flow's own report. `make power-report` (`-eco`) gives the power of the routed database on the workload by group, unit and register enable, beside release 1.0's, and `make power-corners` (`-eco`) at the slow and fast corners. Each stage is redone only when the content of its inputs changes, so `build/` may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, KLayout and Verilator. The synthesis, layout, simulation and equivalence tools, their versions and which runs each step are in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the function, schedule, memories, clocks, floorplan, clock tree, reset distribution, power grid and the second revision
- [doc/interface.rst](doc/interface.rst): ports, resets, packets, record slots and what happens where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench, its runs, the equivalence chain and what each covers
- [doc/design_review.rst](doc/design_review.rst): the review findings and their fixes
- [doc/integration.rst](doc/integration.rst): pins, clocks, power feed and timing views of both revisions for the chip
- [runs/index.rst](runs/index.rst): the table of runs and their records
