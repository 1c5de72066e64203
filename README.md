# Vetchling-MUD

Vetchling-MUD is the uplink interference canceller of one 5 MHz WCDMA carrier in a small-cell NodeB receiver. In each block of 256 chips, taken from two antennas at two samples per chip, it cancels up to 3 high-rate users (SF 8) one after another and then up to 18 voice users (SF 64 to 256, four fingers each, at the built lane count of 8) in two partial parallel stages. It returns every user's soft symbols and the final residual. The block is one flat level, `vetchling`, in IHP SG13G2, with 16 SRAM macros. It ships in two revisions: the base at 132.48 MHz, and a second revision at 138.24 MHz made by timing ECO rounds on the base's routed database. A derivative, `vetchling_lanes12`, is the same RTL at 12 lanes for the full load of 3 high-rate and 20 voice users, as a block of its own at 132.48 MHz. The derivative also ships in a second revision, `vetchling_lanes12_eco`, at 138.24 MHz, made by timing ECO rounds on its routed database.

The RTL is that of commit dd18ad3, unchanged since release 1.0, and a later change to it needs a reason from a report, a review or a failing test, named in its commit message. With `LANES` = 8 it gives 80,321 cells at synthesis and 14,798 registers, in a die of 2979.84 x 1871.10 um. The derivative's own top, `rtl/vetchling_lanes12.sv`, holds one `vetchling` at `LANES` = 12 as `u_vetchling` and passes every port through. Its configuration is `signoff/vetchling_lanes12.toml` with the locked `signoff/vetchling_lanes12.limits.toml`, its design description `designs/vetchling_lanes12.json`, and `make TOP=vetchling_lanes12 ...` runs the base's flow on it into `build/vetchling_lanes12/`. Synthesis gives 98,591 cells without the 16 SRAMs (98,607 with them) and 18,151 registers, against the planned 99,000. The die is 3144.96 x 1973.16 um (core 3124.80 x 1950.48 um, 52.0% at the floorplan, by the floorplan stage's own report).

![Routed layout of the base revision](doc/images/layout.png)

The picture shows the base revision's routed design of release 1.2 (run 33 in [runs/index.rst](runs/index.rst)): antenna 0's buffers along the north edge, antenna 1's along the south edge, the regeneration sums at the centre, ingress pins on the west edge and egress pins on the east. The second revision looks the same at this scale ([doc/images/layout_eco.png](doc/images/layout_eco.png)); its ECO round changed 35 instances.

## Release 1.4

Release 1.4 is commit b8c9e3e. In run 44 ([runs/018-release-run.rst](runs/018-release-run.rst)) a clean clone, placed beside the project's locked limits with `build/` an empty cache folder, ran `make signoff SIGNOFF_FLAGS=--release` once, without a stop (11,292 s on 8 threads). It built the base, its second revision, the derivative and the derivative's second revision, signed off all four with the release bars and ran the project's checks on the four routed netlists. `make signoff` ended with **exit 0**:

- base, `signoff/vetchling.toml`: **SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults**
- second revision, `signoff/vetchling_eco.toml`: **SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults**
- derivative, `signoff/vetchling_lanes12.toml`: **SIGNOFF PASS vetchling_lanes12: 31 passed; not applicable: frozen, levels, faults**
- derivative's second revision, `signoff/vetchling_lanes12_eco.toml`: **SIGNOFF PASS vetchling_lanes12_eco: 32 passed; not applicable: levels, faults**

Every project check passed on the four routed netlists and failed on its bad inputs as it should ([runs/excerpts/run44-project-checks.txt](runs/excerpts/run44-project-checks.txt)). The synthesized netlists and the routed DEFs of the three configurations of release 1.3 are byte for byte release 1.3's. Release 1.4 adds the derivative's second revision at 7.233 ns: one ECO round of sizing on the derivative's routed database (50 of 3,582 instances changed, [runs/017-derivative-eco-rounds.rst](runs/017-derivative-eco-rounds.rst)), with its hand-off views in `views/vetchling_lanes12_eco/`. The commits after b8c9e3e change documents and records only. Its layout picture is [doc/images/vetchling_lanes12_eco_layout.png](doc/images/vetchling_lanes12_eco_layout.png).

Releases 1.0 to 1.3, the runs that signed them off and how to rebuild each are in [doc/release-notes.rst](doc/release-notes.rst). Release 1.3 stays buildable from commit dccfdd2 as the notes say; under the present lock its lock check fails, since its copy of the derivative's limits lacks the outline goal.

## Targets

Figures are sign-off's, on its own extraction, from release 1.3's run (run 41) unless the row says otherwise; the base's and second revision's equal release 1.2's (run 37), and release 1.1's are from its release run (run 32). The derivative's second revision's are from its sign-off and project checks on the working build (run 42, [runs/017-derivative-eco-rounds.rst](runs/017-derivative-eco-rounds.rst)). The derivative's targets are the base's, with its own planned size, outline and full load; its energy per cycle is recorded without a bound.

| Target | Specification | Base (7.548 ns) | Second revision (7.233 ns) | Derivative, 12 lanes (7.548 ns) | Derivative's second revision (7.233 ns) | Run | State |
|---|---|---|---|---|---|---|---|
| Energy per core cycle on the workload, typical corner | at most 920 pJ | 887.0 pJ (117.51 mW); release 1.1: 889.2 pJ (117.81 mW) | 884.3 pJ (122.26 mW); release 1.1: 886.6 pJ (122.57 mW) | 1,025.6 pJ (135.88 mW), recorded without a bound at 12 lanes | 1,022.4 pJ (141.35 mW), recorded without a bound at 12 lanes | 41, 32, 42 | met |
| Full load within a block | at most 8,192 cycles | 7,752 cycles (3 high-rate and 18 voice users) | same RTL | 6,572 cycles (3 high-rate and 20 voice users) | same RTL | 41, 42 | met |
| Bench, coverage | every run passes, 90% of lines and branches | 16 of 16 pass, lines 98.4%, branches 97.1% | same | every run passes at 12 lanes, lines 98.4%, branches 97.3% | same | 41, 42 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 100% | same | 86.7% and 75.0% | same | 41, 42 | met |
| Cells | planned 81,000 (corrected at RTL freeze from a first estimate of about 33,000, which left out the datapath widths, the buffers and queues in flip-flops and the registers at the macros; specification, section Size) | 80,321 at synthesis; size check passes | same netlist, 35 instances changed | planned 99,000: 98,591 at synthesis without the SRAMs; size check passes (the project's size report misses its cross-check by one dead register, below) | same netlist, 50 instances changed | 41, 42 | met |
| Die area | at most 5,576,000 um2 | 5,575,579 um2 (2979.84 x 1871.10 um) | same outline | 6,205,509 um2 (3144.96 x 1973.16 um), goal at most 6,206,000 um2 | same outline | 41, 42 | met |
| SRAM macros | 16 | 16, in release 1.0's places | 16, in the base's places | 16, in the base's rows | 16, in the derivative's places | 41, 42 | met |
| Core clock, setup | 7.548 ns, then 7.233 ns | +0.640 ns | +0.730 ns | +0.455 ns at 7.548 ns | +0.525 ns at 7.233 ns | 41, 42 | met |
| Hold, slow and fast corners, both modes | no negative slack | +0.079 ns worst | +0.079 ns worst | +0.101 ns worst | +0.099 ns worst | 41, 42 | met |
| Clock gate enables at 7.233 ns | closed in the base, since the rounds leave the gates | +0.94 ns worst over 1,555 gates (flow's report) | +0.94 ns | +0.65 ns worst over 2,056 gates (flow's report) | +0.65 ns worst over 2,056 gates (flow's report) | 33, 34, 40, 42 | met |
| ECO changes | at most 3% of the base's 97,926 placed instances without filler: 2,937 | none | 35 (29 resized, 6 moved), one round | not applicable (first revision) | 50 (40 resized, 10 moved), one round, of 3,582 (3% of the derivative's 119,405) | 41, 42 | met |
| Frozen for the ECO | outline, pins, pin order, macros, grid, clock tree | none | frozen check, macros and grid equal (project's check) | not applicable | frozen check, macros and grid equal (project's check) | 41, 42 | met |
| Core insertion delay | at most 3.0 ns | 2.305 ns (project's clock report) | 2.305 ns | 2.543 ns (project's clock report) | 2.529 ns (project's clock report) | 41, 42 | met |
| Core skew, every sink | at most 0.6 ns | 0.428 ns (project's clock report), 0.306 ns by sign-off | 0.428 ns, 0.306 ns by sign-off | 0.534 ns (project's clock report), 0.401 ns by sign-off | 0.527 ns (project's clock report), 0.389 ns by sign-off | 41, 42 | met |
| SRAM clock lead | design target 0.20 to 0.25 ns | 0.194 to 0.260 ns, 4 of 20 pins outside | same tree | 0.197 to 0.243 ns, 2 of 20 pins outside | 0.196 to 0.244 ns, 2 of 20 pins outside; the tree's last level untouched | 41, 42 | target missed at 4 pins (base), 2 (derivative and its second revision), open |
| Static IR drop | 3% per rail | 0.107% worst rail | 0.112% worst rail | 0.140% worst rail | 0.145% worst rail | 41, 42 | met |
| Outline, pins | release 1.0's | 2979.8 x 1871.1 um, all 156 pins in release 1.0's places | same | own outline; every pin on the base's edge, layer and order, spread in proportion | the derivative's | 41, 42 | met |
| Signal layers | Metal1 to Metal5 | routing check passes | routing check passes | routing check passes | routing check passes | 41, 42 | met |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | 41, 42 | met |
| Scan | full scan, 16 chains, one clock domain each | 16 chains shift on the routed netlist | same | 16 chains shift on the routed netlist | 16 chains shift on the routed netlist | 41, 42 | met |
| Controls known after reset | no unknown control output | four-state simulation passes on the routed netlist | same | four-state simulation passes on the routed netlist | four-state simulation passes on the routed netlist | 41, 42 | met |
| Equivalence with the RTL | routed netlist proved | proved through the stitched netlist with `scan_en` at 0 and `test_mode` free | same proofs on its own netlist | same proofs on its own netlist | same proofs on its own netlist, and proved equal to the derivative's routed netlist | 41, 42 | met |
| Hand-off views | the chip's STA reads the flow's timing | integration check within 5 ps at every mode and corner (0.0 ps) | same | integration check within 5 ps at every mode and corner (0.0 ps) | integration check within 5 ps at every mode and corner (0.0 ps) | 41, 42 | met |
| Subtract turnaround | at most 12 cycles | assertion holds in every bench run | same RTL | assertion holds in every bench run at 12 lanes | same RTL | 41, 42 | met |

## What stays open

- The derivative's SRAM clock lead misses the design target at 2 of 20 pins (0.197 ns), and so does its second revision's on the same tree (0.196 and 0.198 ns), both listed in `signoff/pending`.
- The derivative's size report (`make TOP=vetchling_lanes12 size-report`, not part of `make signoff`) fails its cross-check by one register: `finger_on[0]` of the stage scheduler is written and never read, the flow's synthesis keeps it at both lane counts, and the synthesis that keeps module borders drops it at 12 lanes. Removing it would change the released 8-lane netlist, so it stays ([runs/015-derivative-lanes12.rst](runs/015-derivative-lanes12.rst), Size report).
- The derivative meets its mutant bars at exactly 26 of 30 and 15 of 20. Its nine survivors are argued, one by one, in [doc/verification.rst](doc/verification.rst) (Survivors at 12 lanes); two of them, a held regeneration read that costs cycles and lane 9's `last_symbol` left unloaded, which shows only from some starting values, could be seen by a run that predicts cycle counts or starts from other states; those runs are not written, so both stay listed.
- The SRAM clock lead: 4 of the 20 SRAM clock pins lead the registers' mean by 0.194, 0.198, 0.198 and 0.260 ns, outside the design target of 0.20 to 0.25 ns; hold into the SRAMs is met (0.340 ns at the slow corner, 0.130 ns at the fast one). Leads move by up to 0.06 ns from the tree to the routed design, and three well-founded attempts (feeds tried with every size, feeding again after routing, twice the tries) left between two and seven pins outside; run 33's build, with the smallest excursion, is released. The row stands in `signoff/pending` ([runs/013-handoff-corrections.rst](runs/013-handoff-corrections.rst), SRAM clock lead).
- The packet parser's 828 and the ingress FIFO's 952 registers stay ungated: the parser's reset is the AND of two resets, which synthesis does not take as a reset, and the FIFO's words are read under the crossing bound. Either would need an RTL change.
- The kit's extra DRC rules and metal density are not run on the block, and it holds no metal fill ([doc/integration.rst](doc/integration.rst), Fill). Glitch power is left out, since the workload's activity comes from a simulation without cell delays.
- Sign-off's rtl check rests 836 of its 48,276 compare points (adders and multipliers) on random cycles, 1,039 of 58,311 on the derivative, and compares with `test_mode` at 0; the proofs of `make equivalence` and `make equivalence-final` cover them, with `test_mode` free.
- Two mutants of the base's draw survive in the stage scheduler; each is argued equivalent on every reachable state in [doc/verification.rst](doc/verification.rst) and stays listed.
- The router's noise estimate names the top net of the ingress-domain reset tree; sign-off does not judge noise ([runs/007-base-closure.rst](runs/007-base-closure.rst)).

## Building

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutation checks, the flow through global placement with scan stitched, the floorplan and scan check, equivalence of the stitched netlist with the RTL, sign-off's early checks on the placed DEF, the scan shift and reset checks, the gate-enable check, and their self-tests. It then runs the derivative's bench, coverage and mutants, its flow through global placement with the floorplan and scan checks, the stitched netlist's proof and the scan shift (`make ci-derivative`). The whole of `.ci/run` took 369 s in a clean clone of commit b8c9e3e with an empty HOME, beside the release run. `make flow` continues to the trial clock tree and times both modes behind it, `make route` builds the base's routed database, DEF and GDS, `make eco` builds the second revision from it, `make handoff` and `make handoff-eco` write each revision's views for the chip (GDS, LEF, Liberty for each corner, netlist, SPEF, the stand-alone SDC of each mode and the pin order), and `make signoff` does all of that from a clean checkout, signs off both configurations and runs the project's own checks on both routed netlists. It then builds, signs off and checks the derivative (`make TOP=vetchling_lanes12 signoff-derivative`), builds the derivative's second revision (`make TOP=vetchling_lanes12 eco handoff-eco`) and signs it off with `signoff/vetchling_lanes12_eco.toml`. `make TOP=vetchling_lanes12 <target>` runs any of the base's single-revision targets on the derivative, and `make TOP=vetchling_lanes12 eco`, `handoff-eco`, `power-report-eco` and `power-corners-eco` work on the derivative as on the base. `SIGNOFF_FLAGS=--release` applies the release bars. `make views` and `make views-eco` copy the small views into `views/`. `make reference-pins` (`-eco`) chooses each revision's reference registers, `make mode-report` (`-eco`) times the routed netlist in OpenSTA, and `make integration-check` (`-eco`) times the handed views against that report. `make power-report` (`-eco`) gives the power of the routed database on the workload by group, unit and register enable, beside release 1.1's, and `make power-corners` (`-eco`) at the slow and fast corners. Each of the project's checks has a bad-input run of its own (a target ending in `-bad`, or a self-test for the scan and reset checks), and `make signoff` runs those of the routed netlists. Each stage is redone only when the content of its inputs changes, so `build/` may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, KLayout and Verilator. The synthesis, layout, simulation and equivalence tools, their versions and which runs each step are in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the function, schedule, memories, clocks, floorplan, clock tree, reset distribution, power grid and the second revision
- [doc/interface.rst](doc/interface.rst): ports, resets, packets, record slots and what happens where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench, its runs, the equivalence chain and what each covers
- [doc/design_review.rst](doc/design_review.rst): the review findings and their fixes
- [doc/integration.rst](doc/integration.rst): pins, clocks, power feed and timing views of every configuration for the chip
- [doc/release-notes.rst](doc/release-notes.rst): each release's commit, sign-off run, verdicts, changes and how to rebuild it
- [runs/index.rst](runs/index.rst): the table of runs and their records
