# Rancagua-BIT

Rancagua-BIT (`rancagua_bit`) is the boundary interface tile between the SoC's programmable
fabric and its NoC: one flat ASAP7 hard block with 18 register-file macros. On the north edge,
448 inbound and 328 outbound fabric pins pass through capture and retiming flops, per-pin
inversion and pin muxes that place each 8-bit lane at one of eight positions. Behind them, nine
dual-clock FIFOs cross from `fabric_clk` (up to 500 MHz) to `bus_clk` (850 MHz), where a
transaction engine drives a 128-bit AXI4 manager port with 16 IDs, a 128-beat reorder buffer
returns read data in request order, and four AXI4-Stream ports and 32 interrupts leave on the
south edge. A 32-bit AHB-Lite slave on the west edge holds the pin map and status.

![placed layout](runs/layout.png)

## Status

The design is **not signed off**. The full-size design is placed, has its clock trees and is
globally routed with no overflow; detailed routing, fill, GDS and the full sign-off run are the
next stages. Figures below come from runs place-2 (commit 048347f), route-1 (stage scripts of
e0bc6df, RTL unchanged since 048347f in function) and bench-2 (5ca11e9); see `runs/runs.rst`.
Timing after the tree uses estimated parasitics, not extraction.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| bus_clk setup at SS, 5% OCV | 850 MHz (1,176 ps), 35 ps uncertainty | WNS +103.5 ps after global route | route-1 | open until routed and extracted |
| fabric_clk setup at SS, 5% OCV | 500 MHz (2,000 ps), 60 ps uncertainty | WNS +32.0 ps after global route | route-1 | open until routed and extracted |
| hold at SS and FF | 8 ps uncertainty | worst +5.5 ps (FF) after global route | route-1 | open until routed and extracted |
| clock insertion | at most 350 ps, every corner | 304.5 to 335.5 ps at SS, 175.6 to 200.0 ps at FF | route-1 | met before routing |
| clock skew | at most 80 ps | 29.7 ps (bus), 29.5 ps (fabric) at SS | route-1 | met before routing |
| port registers about their mean | within 29 ps; mean near 350 ps | within 15 ps; mean 320 ps at SS | route-1 | met before routing |
| ports against a 350 ps outside clock | positive setup and hold | positive at SS; outputs miss hold by up to 70 ps at TT | route-1 | open |
| SLVT share | at most 35% of cells | 5.1% | route-1 | met so far |
| outline | 4:1 at 53% starting utilization | 286.20 x 71.55 um, 53.1% | place-2 | met, not yet frozen |
| pin edges | fabric north, AXI4, streams, irq south, AHB-Lite west | all pins on their edges | place-2 | met |
| routing layers | signals to M7, M8 and M9 for power | grid to M9; global route on M2 to M7 with no overflow | route-1 | open until routed |
| static IR drop | at most 3% per rail | not run | | open |
| read and write rate | 100% of fabric cycles | 100% and 100% | bench-2 | met on RTL |
| reads outstanding | 64 | 64 | bench-2 | met on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 100% and 100%; 29 of 30 and 19 of 20 | bench-2 | met on RTL |
| size | about 48,000 placed cells | 42,453 synthesized; 42,905 placed; 52,454 after the trees and global route, taps left out, 6,888 of them hold delay cells | route-1 | 9% over; open until hold repair is reviewed |
| sign-off | SIGNOFF PASS | not run in full | | open |

Open items with their figures stand in `signoff/pending`. The locked limits give a planned size
of 96,000 cells, twice the requirements' figure; that row stays pending because the locked file
can't be mended here.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, lanes, flow control, registers and reset behaviour.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the Murphi models of the read ordering rules.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the tools of this machine: Yosys with read_slang, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog, KLayout, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off. `make model` also needs Debian's rumur, which it installs.

## Use

    make test        # the test command: signoff --only lock,design,bench,coverage,mutants
    make synth       # ORFS synthesis
    make place       # the project's own stages through detailed placement
    make early       # signoff's early checks on the placed database
    make model       # the Murphi models (outside CI)

`build/` holds every result and is rebuilt from committed files.
