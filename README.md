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

The design is **not signed off**. The full-size design has been taken to GDS and through the
sign-off command: run route-4 (commit 1ee6c7f, RTL unchanged since d29cb52) and the command's
layout checks on it (run signoff-2, 90ac067). It fails on static IR drop, three AHB-Lite setup
paths and 21 slew pins; gate-level simulation, equivalence, the RTL comparison, crossings, LVS,
routing and power pass. See `runs/runs.rst` for every run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| bus_clk setup at SS, 5% OCV | 850 MHz (1,176 ps), 35 ps uncertainty | WNS +148.6 ps, extracted | route-4 | met |
| fabric_clk setup at SS, 5% OCV | 500 MHz (2,000 ps), 60 ps uncertainty | WNS -31.6 ps, 3 AHB-Lite read endpoints | signoff-2 | open |
| hold at SS, TT and FF | 8 ps uncertainty | worst +3.0 ps (FF) | signoff-2 | met |
| clock insertion | at most 350 ps, every corner | up to 354.4 ps at SS (fabric_clk, register-file read clocks) | route-4 | open |
| clock skew | at most 80 ps | 36.6 ps (bus), 49.8 ps (fabric) at SS | route-4 | met |
| port registers about their mean | within 29 ps | 19.1 ps (bus), 26.6 ps (fabric) at SS | route-4 | met |
| ports against the neighbours' 350 ps | positive setup and hold | hold met at every corner; setup -55.9 ps on the AHB-Lite paths above | route-4 | open |
| slew | Liberty's 320 ps | 21 pins over at SS, worst 352 ps | signoff-2 | open |
| SLVT share | at most 35% of cells | 5.3% | route-4 | met |
| outline | 4:1 at 53% starting utilization | 286.20 x 71.55 um (20,478 um2), 53.1%, fixed | place-2 | met |
| pin edges | fabric north, AXI4, streams, irq south, AHB-Lite west | all pins on their edges | place-2 | met |
| routing layers | signals to M7, M8 and M9 for power | routed on M2 to M7, 0 router markers | route-4 | met |
| static IR drop | at most 3% per rail | 4.1% (VDD), 4.8% (VSS) at the east register file | signoff-2 | open |
| read and write rate | 100% of fabric cycles | 100% and 100% | bench-2 | met on RTL |
| reads outstanding | 64 | 64 | bench-2 | met on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 100% and 100%; 29 of 30 and 19 of 20 | bench-2 | met on RTL |
| size | about 50,000 placed cells (corrected from 48,000) | 50,441 after routing, taps left out | route-4 | met |
| sign-off | SIGNOFF PASS | FAIL in ir, slack, electrical | signoff-2 | open |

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
    make finish      # routing, the change stage on the routed database, fill and GDS
    make early       # signoff's early checks on the placed database
    make signoff     # the flow to GDS, the sign-off command and the project's scripts
    make model       # the Murphi models (outside CI)

`build/` holds every result and is rebuilt from committed files.
