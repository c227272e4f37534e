# Rancagua-BIT

Rancagua-BIT (`rancagua_bit`) is the boundary interface tile between the SoC's programmable
fabric and its NoC: one flat ASAP7 hard block with 18 register-file macros. On the north edge,
448 inbound and 328 outbound fabric pins pass through capture and retiming flops, per-pin
inversion and pin muxes that place each 8-bit lane at one of eight positions. Behind them, nine
dual-clock FIFOs cross from `fabric_clk` (up to 500 MHz) to `bus_clk` (850 MHz), where a
transaction engine drives a 128-bit AXI4 manager port with 16 IDs, a 128-beat reorder buffer
returns read data in request order, and four AXI4-Stream ports and 32 interrupts leave on the
south edge. A 32-bit AHB-Lite slave on the west edge holds the pin map and status.

![routed layout, route-6 before fill](runs/layout.png)

## Status

The design is **not signed off**. The latest full run is route-6 (stage scripts of dbac7e2,
RTL frozen at d29cb52), finished and judged by `make signoff` with the change stage switched
off (`ECO_REPAIR=0`), because that stage's detailed route stops on one pin (DRT-1231) on this
database. Run signoff-4 is the sign-off command's part of that run: every check passes but
electrical (14 slew pins), and the project's clock script finds one register-file clock pin
1.3 ps above the insertion limit. Slack, IR drop, DRC, LVS, gate-level simulation, equivalence
and the RTL comparison pass. The outline is fixed at 286.20 x 71.55 um. See `runs/runs.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| bus_clk setup at SS, 5% OCV | 850 MHz (1,176 ps), 35 ps uncertainty | met; flow's report +145.5 ps | signoff-4 | met |
| fabric_clk setup at SS, 5% OCV | 500 MHz (2,000 ps), 60 ps uncertainty | met; flow's report +2.0 ps | signoff-4 | met |
| hold at SS, TT and FF | 8 ps uncertainty | met; flow's report +1.5 ps at FF | signoff-4 | met |
| clock insertion | at most 350 ps, every corner | 295.6 to 337.3 ps (bus), 303.2 to 351.3 ps (fabric) at SS | signoff-4 | open, 1.3 ps over |
| clock skew | at most 80 ps | 41.7 ps (bus), 48.0 ps (fabric) at SS | signoff-4 | met |
| port registers about their mean | within 29 ps, every corner and mode | 18.8 ps (bus), 24.7 ps (fabric) at SS | signoff-4 | met |
| ports against the neighbours' 350 ps | positive setup and hold, fabric edge and NoC ports | positive at SS, TT and FF (worst +28.6 ps, hold at TT) | signoff-4 | met |
| slew | Liberty's 320 ps | 13 pins over at SS (worst 357 ps), 1 at TT and FF | signoff-4 | open |
| SLVT share | at most 35% of cells | 5.4% | signoff-4 | met |
| outline | 4:1 at 53% starting utilization | 286.20 x 71.55 um (20,477.6 um2), 53.1%, fixed at freeze | signoff-4 | met |
| pin edges | fabric north, AXI4, streams, irq south, AHB-Lite west | all pins on their edges | signoff-4 | met |
| routing layers | signals to M7, M8 and M9 for power | M2 to M7, routing and DRC pass | signoff-4 | met |
| static IR drop | at most 3% per rail | 2.64% (VDD), 2.45% (VSS) | signoff-4 | met |
| read and write rate | 100% of fabric cycles | 100% and 100% | signoff-4 | met on RTL |
| reads outstanding | 64 | 64 | signoff-4 | met on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 100% and 100%; 29 of 30 and 19 of 20 | bench-3 | met on RTL |
| gate-level simulation | the bench on both netlists | 24 of 24 | signoff-4 | met |
| scan | 16 chains, shift through every chain | 8,507 flops in 16 chains, shift simulation passes | signoff-4 | met |
| size | about 50,000 placed cells (planned size corrected from 48,000) | 50,323, taps left out | route-6 | met |
| sign-off | SIGNOFF PASS | FAIL in electrical | signoff-4 | open |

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
                     # (ECO_REPAIR=0 passes the routed database on without the change stage)
    make model       # the Murphi models (outside CI)

`build/` holds every result and is rebuilt from committed files.
