# Vetchling-MUD

Vetchling-MUD is the uplink interference canceller of one 5 MHz WCDMA carrier in a small-cell NodeB receiver. In each block of 256 chips, taken from two antennas at two samples per chip, it cancels up to 3 high-rate users (SF 8) one after another and then up to 18 voice users (SF 64 to 256, four fingers each, at the built lane count of 8) in two partial parallel stages. It returns every user's soft symbols and the final residual. The block is one flat level, `vetchling`, in IHP SG13G2, with 16 SRAM macros. It ships in two revisions: the base at 132.48 MHz, and a second revision at 138.24 MHz made by timing ECO rounds on the base's routed database.

![Routed layout of the base revision](doc/images/layout.png)

The picture shows the base revision's routed design from the release run (run 27 in [runs/index.rst](runs/index.rst)): antenna 0's buffers along the north edge, antenna 1's along the south edge, the regeneration sums at the centre, ingress pins on the west edge and egress pins on the east. The second revision looks the same at this scale ([doc/images/layout_eco.png](doc/images/layout_eco.png)); its ECO round resized 92 cells.

## Release 1.0

Release 1.0 is commit b711f11; the commits after it add the release run's record and documents only. In run 27 ([runs/010-release-run.rst](runs/010-release-run.rst)) a clean clone, placed beside the project's locked limits with `build/` an empty cache folder, built both revisions from the committed files (`make route eco handoff handoff-eco` at commit 0f7f68e), took commit b711f11, which adds the recorded figures and documents and changes no stage's input, and ran `make signoff SIGNOFF_FLAGS=--release`. Make found every stage up to date, signed off both configurations with the release bars and ran the project's checks:

- base, `signoff/vetchling.toml`: **SIGNOFF PASS vetchling: 31 passed; not applicable: frozen, levels, faults**
- second revision, `signoff/vetchling_eco.toml`: **SIGNOFF PASS vetchling_eco: 32 passed; not applicable: levels, faults**

In the same run the project's own checks passed on both routed netlists: scan shift of all 16 chains, the four-state reset check, the clock report, the integration check of the handed views (the clock report's and the integration check's bad-input runs on the base), the frozen-grid check of the second revision and its bad-input run, and the proof of each routed netlist against the RTL with its one-gate bad-input run. Nothing stands in `signoff/pending`.

The RTL is that of commit dd18ad3, with `LANES` = 8: 85,138 cells at synthesis (81,045 logic cells without buffers and ties), 14,798 registers, a die of 2979.84 x 1871.10 um, 52.0% utilization at the floorplan. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Targets

Figures are sign-off's, on its own extraction, from the release run (run 27) unless the row says otherwise.

| Target | Specification | Base (7.548 ns) | Second revision (7.233 ns) | Run | State |
|---|---|---|---|---|---|
| Full load within a block | at most 8,192 cycles | 7,752 cycles (3 high-rate and 18 voice users) | same RTL | 27 | met |
| Bench, coverage | every run passes, 90% of lines and branches | 16 of 16 pass, lines 98.4%, branches 97.1% | same | 27 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% and 100% | same | 27 | met |
| Cells | planned 81,000 (corrected at RTL freeze from a first estimate of about 33,000, which left out the datapath widths, the buffers and queues in flip-flops and the registers at the macros; specification, section Size) | 85,138 at synthesis, 81,045 logic cells; size check passes | same netlist, 92 cells resized | 27 | met |
| Die area | at most 5,576,000 um2 | 5,575,579 um2 (2979.84 x 1871.10 um) | same outline | 27 | met |
| SRAM macros | 16 | 16 | 16, in the base's places | 27 | met |
| Core clock, setup | 7.548 ns, then 7.233 ns | +0.731 ns (func, slow) | +0.688 ns (func, slow) | 27 | met |
| Hold, slow and fast corners, both modes | no negative slack | +0.079 ns worst (shift, fast) | +0.079 ns worst (shift, fast) | 27 | met |
| ECO changes | at most 3% of the base's 103,632 placed instances without filler: 3,108 | none | 133 (92 resized, 41 of them also moved), one round | 27 | met |
| Frozen for the ECO | outline, pins, pin order, macros, grid, clock tree | none | frozen check 5 of 5, macros and grid equal (project's check) | 27 | met |
| Port budgets, uncertainty, derates | as specified | sdc and clocks checks pass, port register skew 0.109 ns | same checks pass, 0.109 ns | 27 | met |
| Core insertion delay | at most 3.0 ns | 2.397 ns (project's clock report) | 2.396 ns | 27 | met |
| Core skew, every sink | at most 0.6 ns | 0.388 ns (project's clock report), 0.265 ns by sign-off | 0.382 ns, 0.265 ns by sign-off | 27 | met |
| Static IR drop | 3% per rail | 0.120% worst rail | 0.125% worst rail | 27 | met |
| Power on the workload, typical | none | 136.0 mW | 141.5 mW | 27 | figure only |
| Outline | about 1.6:1, long side east-west | 2979.8 x 1871.1 um, 1.59:1 | same | 27 | met |
| Signal layers | Metal1 to Metal5 | routing check passes | routing check passes | 27 | met |
| DRC, LVS, antennas | clean | clean | clean | 27 | met |
| Scan | full scan, 16 chains, one clock domain each | 16 chains shift on the routed netlist | same | 27 | met |
| Controls known after reset | no unknown control output | four-state simulation passes on the routed netlist | same | 27 | met |
| Equivalence with the RTL | routed netlist proved | rtl check pairs every register; routed netlist proved equal through the stitched netlist | same proofs on its own netlist | 27 | met |
| Subtract turnaround | at most 12 cycles | assertion holds in every bench run | same RTL | 27 | met |

## What stays open

- The kit's extra DRC rules and metal density are not run: the sign-off configuration leaves them out for a design of over 10,000 cells. Glitch power is left out, since the workload's activity comes from a simulation without cell delays.
- Sign-off's rtl check rests 870 of its 48,309 compare points on the base and 887 of 48,372 on the second revision (adders and multipliers) on random cycles (run 27); the two proofs of `make equivalence` and `make equivalence-final` cover them. A single proof of the routed netlist against the RTL did not complete in three set-ups ([runs/008-equivalence-chain.rst](runs/008-equivalence-chain.rst)), so the proof goes through the stitched netlist.
- Two mutants survive in the stage scheduler; each is argued equivalent on every reachable state in [doc/verification.rst](doc/verification.rst) and stays listed.
- The router's noise estimate names the top net of the ingress-domain reset tree (about 1,100 um); sign-off does not judge noise, and twice the wire spacing did not change that estimate ([runs/007-base-closure.rst](runs/007-base-closure.rst)).

## Building

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutation checks, the flow through global placement with scan stitched, the floorplan and scan check, equivalence of the stitched netlist with the RTL, sign-off's early checks on the placed DEF, the scan shift and reset checks, and their self-tests (259 s in a clean clone at commit b711f11). `make flow` continues to the trial clock tree and times both modes behind it, `make route` builds the base's routed database, DEF and GDS, `make eco` builds the second revision from it, `make handoff` and `make handoff-eco` write each revision's views for the chip (GDS, LEF, Liberty for each corner, netlist, SPEF, the stand-alone SDC of each mode and the pin order), and `make signoff` does all of that from a clean checkout and then signs off both configurations and runs the project's own checks on both routed netlists. `SIGNOFF_FLAGS=--release` applies the release bars. `make views` and `make views-eco` copy the small views into `views/`, and `make integration-check` (`-eco`) times the handed views in OpenSTA against the flow's own report. Each stage is redone only when the content of its inputs changes, so `build/` may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, KLayout and Verilator. The synthesis, layout, simulation and equivalence tools, their versions and which runs each step are in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the function, schedule, memories, clocks, floorplan, clock tree, reset distribution, power grid and the second revision
- [doc/interface.rst](doc/interface.rst): ports, resets, packets, record slots and what happens where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench, its runs, the equivalence chain and what each covers
- [doc/design_review.rst](doc/design_review.rst): the review findings and their fixes
- [doc/integration.rst](doc/integration.rst): pins, clocks, power feed and timing views of both revisions for the chip
- [runs/index.rst](runs/index.rst): the table of runs and their records
