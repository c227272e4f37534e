# Rancagua-BIT

Rancagua-BIT (`rancagua_bit`) is the boundary interface tile between the SoC's programmable
fabric and its NoC: one flat ASAP7 hard block with 18 register-file macros. On the north edge,
448 inbound and 328 outbound fabric pins pass through capture and retiming flops, per-pin
inversion and pin muxes that place each 8-bit lane at one of eight positions. Behind them, nine
dual-clock FIFOs cross from `fabric_clk` (up to 500 MHz) to `bus_clk` (850 MHz), where a
transaction engine drives a 128-bit AXI4 manager port with 16 IDs, a 128-beat reorder buffer
returns read data in request order, and four AXI4-Stream ports and 32 interrupts leave on the
south edge. A 32-bit AHB-Lite slave on the west edge holds the pin map and status.

![routed layout of route-8 before fill](runs/layout.png)

## Status

The frozen design is **signed off and released**: release-2 ran `make signoff-frozen` with
`SIGNOFF_ARGS=--release` in a fresh clone inside the project's folder, whose build folder started
empty, and the sign-off command gave `SIGNOFF PASS` (30 passed, the lock and rebuilt among them;
frozen, antenna, levels and faults N/A), with every project script passing on the same database
(commit 6910bbf; the flow from synthesis to GDS ran in that clone at 9a6dba8, and no frozen
stage's input changed between the two). Its layout and figures equal route-8's, signoff-6's and
release-1's. Release-3 ran the same sign-off with `--release` again at commit cbbb938 and gave
`SIGNOFF PASS` (30 passed, the record compared) with every project script passing. The hand-off
views in `views/` are route-8's and equal the ones that release-2 and release-3 rebuilt. The
outline is fixed at 286.20 x 71.55 um. See `runs/runs.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| bus_clk setup at SS, 5% OCV | 850 MHz (1,176 ps), 35 ps uncertainty | met; flow's report +147.1 ps (route-8) | signoff-6 | met |
| fabric_clk setup at SS, 5% OCV | 500 MHz (2,000 ps), 60 ps uncertainty | +18.5 ps, worst over modes and corners | signoff-6 | met |
| hold at SS, TT and FF | 8 ps uncertainty | +5.2 ps at FF, +14.7 ps at TT, +15.4 ps at SS | signoff-6 | met |
| clock insertion | at most 350 ps, every corner | 276.7 to 326.3 ps (bus), 309.0 to 348.0 ps (fabric) at SS | signoff-6 | met |
| clock skew | at most 80 ps | 49.5 ps (bus), 39.0 ps (fabric) at SS | signoff-6 | met |
| port registers about their mean | within 29 ps, every corner and mode | 22.7 ps (bus), 23.7 ps (fabric) at SS | signoff-6 | met |
| ports against the neighbours' 350 ps | positive setup and hold, fabric edge and NoC ports | positive at SS, TT and FF (worst +5.8 ps, hold of m_axis1_tkeep[0] at FF) | signoff-6 | met |
| slew, capacitance | Liberty's limits | no pin over a limit | signoff-6 | met |
| SLVT share | at most 35% of cells | 5.5% | signoff-6 | met |
| outline | 286.20 x 71.55 um, 4:1, 53% starting utilization | 20,478 um2, 53.1%, fixed at freeze | signoff-6 | met |
| pin edges | fabric north, AXI4, streams, irq south, AHB-Lite west | all pins on their edges | signoff-6 | met |
| routing layers | signals to M7, M8 and M9 for power | M2 to M7, routing and DRC pass | signoff-6 | met |
| static IR drop | at most 3% per rail | 2.64% (VDD), 2.45% (VSS) | signoff-6 | met |
| read and write rate | 100% of fabric cycles | 100% and 100% | signoff-6 | met on RTL |
| reads outstanding | 64 | 64 | signoff-6 | met on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 16 of 16 items; 100% and 100%; 29 of 30 and 19 of 20 | signoff-6 | met on RTL |
| gate-level simulation | the bench on both netlists | 24 of 24 | signoff-6 | met |
| scan | 16 chains, shift through every chain | 8,507 flops in 16 chains, shift simulation passes | signoff-6 | met |
| size | about 50,000 placed cells (planned size corrected from 48,000) | 50,050, taps left out | route-8 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 30 checks pass, lock compared | release-2, release-3 | met |

The late change (a split read's last beat carries its worst RRESP, and STATUS bit 8 records it)
is specified in `doc/interface.rst` and reviewed in `doc/design_review.rst` (R16 to R19). Its RTL,
bench and Murphi model stand as patches in `eco/`, and `signoff/rancagua_bit_eco.toml` is the
changed design's sign-off configuration. The ECO stage (`make eco-stage`) synthesizes the changed
RTL, copies the changed cones into the frozen final database (a frozen net is reused only where
z3 proves it equal), makes the new flops scan flops, repairs and routes in four rounds, mends
slew in two slew rounds on the routed change's own extraction, swaps the last setup paths to
SLVT, finishes and writes the instance report. The plan's *Late change* section describes each
step and why it is there.

The changed design is **signed off and released**. eco-11 ran the whole ECO stage (commit
ea9e374, the slew rounds' script at 962e73d, whose change is to comments) in release-2's fresh
clone inside the project's folder, on the frozen results that that clone had built from an empty
build folder. The sign-off command gave `SIGNOFF PASS` on it at commit cbbb938 (`--record`, 30
checks passed, the lock and rebuilt among them), and release-3 gave `SIGNOFF PASS` with
`--release` at commit 95f8655 (31 passed, the record compared), with every project script passing
on the same database. Its views in `views/eco/` are eco-11's. eco-9, the last run before the slew
rounds and the guard's floor, is shown beside it:

| Target | Specification | ECO eco-11 | ECO eco-9 | State |
|---|---|---|---|---|
| setup at SS, 5% OCV | bus 1,176 ps, fabric 2,000 ps | +4.7 ps worst over modes and corners (flow: +82.8 bus, +5.6 fabric) | +21.5 ps | met |
| hold | 8 ps uncertainty | +5.3 ps worst over modes and corners | +5.4 ps | met |
| slew | 320 ps | no pin over; worst 270.6 ps (FF), 269.1 ps (SS) | 33 pins over, worst 392.6 ps | met |
| clock insertion | at most 350 ps | 345.7 ps (fabric, SS) | 346.5 ps | met |
| port registers about their mean | within 29 ps | 18.8 ps (fabric), 24.0 ps (bus) at SS | 31.6 ps (fabric) | met |
| ports against the neighbours' 350 ps | positive setup and hold | positive at SS, TT and FF (worst +6.0 ps, hold of m_axis1_tkeep[0] at FF) | positive | met |
| clock slew | 60 ps | 56.8 ps at TT | 56.8 ps at TT | met |
| scan chains | balanced, shift through every chain | chain check and shift pass; 8,645 scan flops in 16 chains | pass | met |
| frozen table | outline, pins, pin order, ports, placement, clock tree kept | passes; 975 cells added, 49 removed, 59 resized, 0 moved | passes; 971, 49, 60, 0 | met |
| function | equivalence, crossings, bench, coverage, mutants, gate-level simulation | all pass | all pass | met |
| layout | routing, DRC, LVS, grid, IR drop, power | pass; IR 2.64%; 124.89 mW | pass; 2.64%; 124.89 mW | met |
| SLVT share | at most 35% of cells | 5.5% | 5.5% | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass (eco-11's record run); SIGNOFF PASS with --release, 31 pass (release-3) | SIGNOFF FAIL: electrical (slew) | met |

Open items and known weaknesses:

- Setup in the changed design is thin: +4.7 ps at SS on an AHB-Lite read path (`ahb_haddr[8]`
  to `ahb_hrdata[12]`), against +18.5 ps in the frozen design. The flow's report read +5.6 ps,
  just above the 5 ps below which the SLVT swap stage acts.
- Hold is thin at FF: +5.2 ps in the frozen design's sign-off and +5.3 ps in the ECO's, and
  +5.8 ps (frozen) and +6.0 ps (ECO) on the stream outputs against the neighbours' clock.
- `scan_en` and `test_mode` are held by case analysis in both modes, so their trees are built
  and reported for slew only, not timed as data (see the plan's *Clocking*).
- The crossing check judges structure only. The settling of a FIFO pointer's clear before the
  far side leaves its flush is argued in the plan, not checked by any test.
- The late change's bench reaches the held-notice path of STATUS bit 8, but only the window
  check watches it, so a lost second set would go unseen.
- Two mutants survive in the frozen design, argued equivalent in the plan's *Verification*.
- The ECO stage finds changed endpoints by random patterns, not by proof; a change seen only on
  rare inputs would go unpatched, and only sign-off's equivalence check would catch it (it
  passes on eco-8, eco-9 and eco-11).
- The slew rounds' wire scaling rests on two nets of eco-9 (the plan's *Late change*). A net
  that routes worse than 2.5 times the estimated resistance and 1.75 times the estimated
  capacitance would be found by the second slew round, which routes again, but not after it.
- The four-state simulation of the RTL and netlist runs for the frozen design only. The changed
  design has no such step.
- The ECO stage takes about 3 h 10 min with 8 threads; each slew round that changes something
  adds a detailed route of about 25 minutes.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, lanes, flow control, registers and reset behaviour.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the Murphi models of the read ordering rules.
- `doc/integration.rst`: clocks, port timing, supply, pins, resets and views for the SoC top.
- `runs/`: the table of runs and a record of each run that decided something.
- `views/`: the LEF abstract and the Liberty timing models of route-8, written by `make views`,
  and in `views/eco/` those of the changed design from eco-11, written by `make eco-views`.
- `doc/release.rst`: release 1.0, its runs, and the views with their sizes and checksums.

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
    make signoff     # both designs: the flow to GDS, the ECO stage, the views, the sign-off
                     # command and the project's scripts (FLOW_THREADS defaults to 8, as in the
                     # runs, so layouts repeat; SIGNOFF_ARGS=--release for a release run, --record in a run of
                     # its own to renew runs/signoff.csv)
    make signoff-frozen  # the frozen design's views and checks alone
    make views       # GDS, LEF, Liberty per corner, netlists, SPEF and SDC in build/views
    make liberty-check   # the timing models against flat timing of the final layout
    make model       # the Murphi models (outside CI)
    make eco-rtl eco-tb eco-model   # the late change's patched RTL, bench and model
    make eco-stage   # the late change as an ECO on the frozen final database
    make eco-views   # the changed design's views in build/views_eco
    make eco-cone-bad    # the ECO's cone comparison on bad inputs

`build/` holds every result and is rebuilt from committed files.
