# Vetchling-MUD

Vetchling-MUD is the uplink interference canceller of one 5 MHz WCDMA carrier in a small-cell NodeB receiver. In each block of 256 chips, taken from two antennas at two samples per chip, it cancels up to 3 high-rate users (SF 8) one after another and then up to 18 voice users (SF 64 to 256, four fingers each, at the built lane count of 8) in two partial parallel stages. It returns every user's soft symbols and the final residual. The block is one flat level, `vetchling`, in IHP SG13G2, with 16 SRAM macros and a core clock of 132.48 MHz. A second revision at 138.24 MHz is to be reached by ECO rounds on the routed database.

![Routed layout](doc/images/layout.png)

The picture shows run 7 of [runs/index.rst](runs/index.rst), the routed design: antenna 0's buffers along the north edge, antenna 1's along the south edge, the regeneration sums at the centre, ingress pins on the west edge and egress pins on the east.

The design is **not signed off**. It has been routed to GDS (run 7), and the first whole sign-off run on it lists what is still open in [signoff/pending](signoff/pending). The ECO rounds to 138.24 MHz are still to come.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Full load within a block | at most 8,192 cycles | 7,752 cycles (3 high-rate and 18 voice users) | 6 |
| Bench, coverage | every run passes, 90% of lines and branches | 12 of 12 pass, lines 98.4%, branches 97.1% | 6 |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 95% | 6 |
| Cells | about 33,000 | 84,465 at `LANES` = 8 (open) | 1 |
| SRAM macros | 16 | 16 | 2 |
| Core clock, setup | 7.548 ns | WNS +0.66 ns, TNS 0 after detailed routing (flow's extraction) | 7 |
| Second revision | 7.233 ns by ECO | WNS +0.35 ns on the base revision's routed database; ECO rounds not run | 7 |
| Hold, slow and fast corners | no negative slack | +0.03 and +0.05 ns, every SRAM pin met | 7 |
| Core insertion delay | at most 3.0 ns | 2.664 ns | 7 |
| Core skew, every sink | at most 0.6 ns | 0.642 ns (open) | 7 |
| Utilization at the floorplan | 52% | 52.0% | 2 |
| Outline | about 1.6:1, long side east-west | 2979.8 x 1871.1 um, 1.59:1 | 7 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 by the flow's settings | 2 |
| Scan | full scan, 16 chains, one clock domain each | 16 chains (15 on `clk`, 1 on `ing_clk`), shift simulation passes | 2 |
| Subtract turnaround | at most 12 cycles | assertion holds in every bench run | 6 |
| Static IR drop | 3% per rail | see the sign-off run | 7 |

Port budgets, uncertainties and derates stand in the constraints (`constraints/`) as the specification gives them, and sign-off's early checks pass on the placed design.

## Building

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutation checks, the flow through global placement with scan stitched, the floorplan and scan check, equivalence of the stitched netlist with the RTL, sign-off's early checks on the placed DEF, the scan shift and reset checks, and their self-test. `make flow` continues to the trial clock tree and times both modes behind it, `make route` builds the routed database, DEF and GDS, and `make signoff` runs the whole sign-off and the project's own scan, reset and clock checks on it. Each stage is redone only when the content of its inputs changes, so `build/` may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, KLayout and Verilator. The synthesis, layout, simulation and equivalence tools, their versions and which runs each step are in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the function, schedule, memories, clocks, floorplan, clock tree and power grid
- [doc/interface.rst](doc/interface.rst): ports, resets, packets, record slots and what happens where requests meet
- [doc/verification.rst](doc/verification.rst): the testbench, its runs and what each covers
- [doc/design_review.rst](doc/design_review.rst): the review findings and their fixes
- [doc/integration.rst](doc/integration.rst): pins, clocks, power feed and timing views for the chip
- [runs/index.rst](runs/index.rst): the table of runs and their records
