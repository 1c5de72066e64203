# Vetchling-MUD

Vetchling-MUD is the uplink interference canceller of one 5 MHz WCDMA carrier in a small-cell NodeB receiver. In each block of 256 chips, taken from two antennas at two samples per chip, it cancels up to 3 high-rate users (SF 8) one after another and then up to 18 voice users (SF 64 to 256, four fingers each, at the built lane count of 8) in two partial parallel stages. It returns every user's soft symbols and the final residual. The block is one flat level, `vetchling`, in IHP SG13G2, with 16 SRAM macros and a core clock of 132.48 MHz. A second revision at 138.24 MHz is to be reached by ECO rounds on the routed database.

![Routed layout](doc/images/layout.png)

The picture shows the routed design of run 12 in [runs/index.rst](runs/index.rst): antenna 0's buffers along the north edge, antenna 1's along the south edge, the regeneration sums at the centre, ingress pins on the west edge and egress pins on the east.

The base revision at 132.48 MHz is **signed off**: `make signoff` from a clean checkout of commit 5f40c95 ended with SIGNOFF PASS in both modes at the slow, typical and fast corners, and the project's scan, reset and clock checks passed on the routed netlist (run 12, [runs/006-release-run.rst](runs/006-release-run.rst)). Two rows stay open in [signoff/pending](signoff/pending), both on size. The cell count is about 2.6 times the planned 33,000. The locked limits give 66,000 as the planned count, which sign-off allows 1.5 times, so its size check passes at 80,947 logic cells; with the specification's 33,000 it would fail.

The RTL is frozen at commit e8b2316, with `LANES` = 8: 85,154 cells at synthesis (80,947 without buffers and ties), 14,798 registers, a die of 2979.84 x 1871.10 um (5.576 mm2), a core of 5.471 mm2, 52.0% utilization at the floorplan and 55.4% after routing. Later RTL changes need a reason from a report, a review or a failing test, named in their commit message. The ECO rounds to 138.24 MHz are still to come.

## Targets

Figures are from commit 5f40c95. Sign-off's figures are on its own extraction.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Full load within a block | at most 8,192 cycles | 7,752 cycles (3 high-rate and 18 voice users) | 12 | met |
| Bench, coverage | every run passes, 90% of lines and branches | 12 of 12 pass, lines 98.4%, branches 97.1% | 12 | met |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 95% | 12 | met |
| Cells | about 33,000 | 85,154 at `LANES` = 8 (80,947 without buffers and ties) | 12 | open, see [signoff/pending](signoff/pending) |
| SRAM macros | 16 | 16 | 12 | met |
| Core clock, setup | 7.548 ns | slack +0.159 ns (func, slow) | 12 | met |
| Second revision | 7.233 ns by ECO | on the base revision's routed database, sign-off's slack is -0.146 ns on 1 of 31,403 endpoints; ECO rounds not run | 13 | open |
| Hold, slow and fast corners, both modes | no negative slack | +0.076 ns worst (shift, fast) | 12 | met |
| Port budgets, uncertainty, derates | as specified | sdc and clocks checks pass, port register skew 0.124 ns | 12 | met |
| Core insertion delay | at most 3.0 ns | 2.480 ns (project's clock report) | 12 | met |
| Core skew, every sink | at most 0.6 ns | 0.430 ns (project's clock report), 0.332 ns by sign-off | 12 | met |
| Static IR drop | 3% per rail | 0.151% on VDD, 0.139% on VSS | 12 | met |
| Utilization at the floorplan | 52% | 52.0% | 12 | met |
| Outline | about 1.6:1, long side east-west | 2979.8 x 1871.1 um, 1.59:1 | 12 | met |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, routing check passes | 12 | met |
| DRC, LVS, antennas | clean | clean | 12 | met |
| Scan | full scan, 16 chains, one clock domain each | 16 chains (15 on `clk`, 1 on `ing_clk`), shift simulation passes on the routed netlist | 12 | met |
| Controls known after reset | no unknown control output | four-state simulation passes on the routed netlist | 12 | met |
| Subtract turnaround | at most 12 cycles | assertion holds in every bench run | 12 | met |

Port budgets, uncertainties and derates stand in the constraints (`constraints/`) as the specification gives them, and sign-off's early checks pass on the placed design.

## Building

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutation checks, the flow through global placement with scan stitched, the floorplan and scan check, equivalence of the stitched netlist with the RTL, sign-off's early checks on the placed DEF, the scan shift and reset checks, and their self-test. `make flow` continues to the trial clock tree and times both modes behind it, `make route` builds the routed database, DEF and GDS, `make handoff` writes the views for the chip (GDS, LEF, Liberty for each corner, netlist, SPEF, the stand-alone SDC of each mode and the pin order), and `make signoff` does all of that from a clean checkout and runs the whole sign-off and the project's own scan, reset and clock checks on the routed netlist. `make views` copies the small views into `views/vetchling/`, and `make integration-check` times the handed views in OpenSTA against the flow's own report. Their `-eco` forms do the same for the second revision. Each stage is redone only when the content of its inputs changes, so `build/` may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, OpenSTA, KLayout and Verilator. The synthesis, layout, simulation and equivalence tools, their versions and which runs each step are in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the function, schedule, memories, clocks, floorplan, clock tree and power grid
- [doc/interface.rst](doc/interface.rst): ports, resets, packets, record slots and what happens where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench, its runs and what each covers
- [doc/design_review.rst](doc/design_review.rst): the review findings and their fixes
- [doc/integration.rst](doc/integration.rst): pins, clocks, power feed and timing views for the chip
- [runs/index.rst](runs/index.rst): the table of runs and their records
