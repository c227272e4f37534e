# Rancagua-BIT

Rancagua-BIT (`rancagua_bit`) is the boundary interface tile between the SoC's programmable
fabric and its NoC: one flat ASAP7 hard block with 18 register-file macros. On the north edge,
448 inbound and 328 outbound fabric pins pass through capture and retiming flops, per-pin
inversion and pin muxes that place each 8-bit lane at one of eight positions. Behind them, nine
dual-clock FIFOs cross from `fabric_clk` (up to 500 MHz) to `bus_clk` (850 MHz), where a
transaction engine drives a 128-bit AXI4 manager port with 16 IDs, a 128-beat reorder buffer
returns read data in request order, and four AXI4-Stream ports and 32 interrupts leave on the
south edge. A 32-bit AHB-Lite slave on the west edge holds the pin map and status.

The block is delivered as two designs from one checkout. The frozen design is the block as
signed off at RTL freeze (`signoff/rancagua_bit.toml`). The changed design brings in the late
change (a split read's last beat carries its worst RRESP, and STATUS bit 8 records it) as an ECO
on the frozen final database (`signoff/rancagua_bit_eco.toml`, patches in `eco/`). A third
design, the 1 GHz speed grade `rancagua_bit_1g` (`signoff/rancagua_bit_1g.toml`), builds the
changed design's RTL from synthesis with `bus_clk` at 1 GHz, on the released outline and pins.

![routed layout of route-8 before fill](runs/layout.png)

## Status

Both released designs are **signed off and released** in release 1.0.1 (`doc/release.rst`). Its
release run, release-6, ran `make signoff SIGNOFF_ARGS=--release` in a fresh clone of commit
44f64ce with an empty build folder: both designs were built from nothing and gave `SIGNOFF PASS`
with `--release`, and every project script passed on both (3 h 28 min at 8 threads).

The 1 GHz grade is **open and not signed off**. Its bench passes at 1.0 ns with both rates at
100% and 64 reads outstanding (bench-4). On the released floorplan it placed at +121.6 ps
(`bus_clk`) and +149.7 ps (`fabric_clk`) at SS with no RTL change (trial-1g-1, commit 15352d7).
With its own macro grid (trial-1g-2, commit c7856db) it kept +59.9 ps and +26.7 ps on global
routes with no overflow. It has not been routed in detail or run through the whole sign-off
command, only its early checks.

| Target | Specification | Frozen design | Changed design | State |
|---|---|---|---|---|
| setup at SS, 5% OCV | fabric_clk 2,000 ps with 60 ps uncertainty, bus_clk 1,176 ps with 35 ps | +18.5 ps, `ahb_haddr[10]` to `u_ahb_regs.ahb_hrdata[23]$_DFF_P_/D` | +36.3 ps, `ahb_haddr[4]` to `u_ahb_regs.ahb_hrdata[29]$_DFF_P_/D` | met |
| hold at SS, TT and FF | 8 ps uncertainty | +5.2 ps at FF, `u_rx0_fifo.slot1_q[77]$_DFF_P_` to `u_edge.lout_q[224]$_DFF_P_` | +5.3 ps at FF, `u_read_path.u_read_engine.queue_base_q[1][173]$_DFFE_PP_` to `u_read_path.u_rob.rdata_word[114]$_DFF_P_` | met |
| clock insertion | at most 350 ps, every corner | 348.0 ps (fabric_clk, SS) | 345.7 ps (fabric_clk, SS) | met |
| port registers about their mean | within 29 ps | 23.7 ps (fabric_clk, SS) | 18.8 ps (fabric_clk, SS) | met |
| ports against the neighbours' 350 ps | positive setup and hold | worst +5.8 ps, hold of `m_axis1_tkeep[0]` at FF | worst +6.0 ps, hold of `m_axis1_tkeep[0]` at FF | met |
| slew, capacitance | Liberty's limits, 320 ps | no pin over; worst 272.5 ps at `_69330_/A1` (SS) | no pin over; worst 270.6 ps at `u_read_path.u_rob.slot_split_q[75]$_DFFE_PP_/SE` (FF) | met |
| clock slew | 60 ps | 58.8 ps at TT | 56.8 ps at TT | met |
| static IR drop | at most 3% per rail | 2.64% (VDD), 2.45% (VSS) | 2.64% (VDD), 2.45% (VSS) | met |
| power on the workload | no limit; recorded | 124.5 mW | 124.9 mW | recorded |
| SLVT share | at most 35% of cells | 5.5% | 5.5% | met |
| outline, pins, layers | 286.20 x 71.55 um; pins on their edges; signals M2 to M7 | met, fixed at freeze | kept (frozen table) | met |
| size | about 50,000 placed cells | 50,050 placed, 42,435 synthesized | 975 added, 49 removed, 64 resized, 0 moved | met |
| read and write rate, reads outstanding | 100% of fabric cycles; 64 | 100%, 100%; 64 | 100%, 100%; 64 | met on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 bench items; 100%, 100%; 29 of 30, 19 of 20 | 16 of 16 bench items; 100%, 100%; 29 of 30, 19 of 20 | met |
| gate-level simulation, equivalence, crossings | pass | 24 of 24; pass; 386 crossings named | 24 of 24; pass; 388 crossings named | met |
| scan | 16 chains, shift through every chain | 8,507 flops in 16 chains, shift passes | 8,645 flops in 16 chains, shift passes | met |
| four-state simulation after reset | no control output unknown | RTL and final netlist pass | RTL and final netlist pass, STATUS read from a one-cycle AHB-Lite reset | met |
| FIFO pointer clear before the far side leaves its flush | resets at their minimum length | 118 of 118 bits settle, worst margin 21,507.9 ps | 118 of 118 bits, worst margin 21,505.8 ps | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 30 checks | SIGNOFF PASS with --release, 31 checks | met |

Every figure is from release-6 (commit 44f64ce, `runs/release-6.rst`): the sign-off command with
`--release` and the project's scripts, on databases built from an empty build folder. They equal
the earlier records (release-4 for the frozen design, eco-12 and release-5 for the changed one).

## Open items and known weaknesses

- The 1 GHz grade is placed and globally routed only. On global routes its fabric port
  registers spread 33.4 ps about their mean (29 ps allowed) with a mean of 291.4 ps (300 ps
  floor), and the tree stage reported a latest fabric sink of 395.1 ps (trial-1g-1). Its IR drop
  against 2.7% is estimated in the plan, not measured. Its views, scan shift, four-state
  simulation of the netlist, pointer settling, SLVT share, chain and Liberty checks are not yet
  steps of `make signoff`, which now fails until the grade is closed.
- The grade's review (the design review's G5 to G15) found points for its timing work: the bus
  port registers' mean is expected near 293 ps once routed (300 ps floor), the reorder-buffer
  loop lost 106 ps from placement to global routes and carries a 92 ps hold buffer, the AWREADY
  input and two clock gates of the read engine had about +60 ps on global routes, and the drop
  estimate of 2.1% rests on sign-off's released current map.
- The workload draws NoC latencies up to each grade's stated limit, but no run holds them at the
  limit, so it does not show that the rates hold for latencies all at the limit. The limit
  assumes nominal clocks. At 1 GHz the workload reaches 64 reads outstanding while serving its
  start-up backlog and 59 in steady state.

- Hold is thin at FF in both designs: +5.2 ps (frozen) and +5.3 ps (changed), and +5.8 ps and
  +6.0 ps on the stream outputs against the neighbours' clock.
- `scan_en` and `test_mode` are held by case analysis in both modes, so their trees are built
  and reported for slew only, not timed as data (see the plan's *Clocking*).
- Two mutants survive in both designs (mutants 0 and 90). The plan's *Verification* argues that
  both are equivalent at the ports; the argument is not a proof.
- The ECO stage finds changed endpoints by random patterns, not by proof. A change seen only on
  rare inputs would go unpatched, and only sign-off's equivalence check would catch it.
- The slew rounds' wire scaling rests on two nets of eco-9 (the plan's *Late change*).
- The held-notice rule of the late change's bench applies only where the two clocks' phase puts
  a clear inside the gap between two notices (10 of 24 rounds at seed 13). The R16 failing copy
  takes only one of the two ways the worst response could be lost.
- The pointer settling check is far from binding (22 to 29 ns of room against arrivals under
  0.5 ns). It confirms the structure, the bit count and the handshake timing, and computes no
  MTBF.
- `make signoff` from an empty build folder takes about 3 h 30 min at 8 threads on this machine
  with nothing else beside it (release-6), of which the ECO stage is about 1 h 50 min.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, lanes, flow control, registers and reset behaviour.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the Murphi models of the read ordering rules.
- `doc/integration.rst`: clocks, port timing, supply, pins, resets and views for the SoC top.
- `doc/release.rst`: the releases, how each was built, and the views with their sizes and checksums.
- `runs/`: the table of runs and a record of each run that decided something.
- `views/`: the frozen design's LEF abstract and Liberty timing models, and in `views/eco/` the
  changed design's.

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
    make signoff     # all three designs: the flow to GDS, the ECO stage, the views, the sign-off
                     # command and the project's scripts, the grade beside them (FLOW_THREADS
                     # defaults to 8 and GRADE_THREADS to 4, as in the runs, so layouts repeat;
                     # SIGNOFF_ARGS=--release for a release run, --record in a run of its own to
                     # renew runs/signoff.csv)
    make signoff-released  # the two released designs alone, as release 1.0.1 was signed off
    make signoff-1g  # the grade alone: its flow to GDS and its checks
    make signoff-frozen  # the frozen design's views and checks alone
    make views       # GDS, LEF, Liberty per corner, netlists, SPEF and SDC in build/views
    make liberty-check   # the timing models against flat timing of the final layout
    make model       # the Murphi models (outside CI)
    make grade-test grade-place grade-early   # the 1 GHz grade: lock, design and bench; the flow to
                     # detailed placement on 4 threads (GRADE=1g); signoff's early checks on it
    make place GRADE=1g  # any flow stage or check of the grade, in build/rancagua_bit_1g
    make grade-check-pins grade-check-pins-bad   # the grade's pins against the released LEF
    make paths GRADE=1g  # the worst 20 bus_clk endpoints of a database
    make eco-rtl eco-tb eco-model   # the late change's patched RTL, bench and model
    make eco-stage   # the late change as an ECO on the frozen final database
    make eco-views   # the changed design's views in build/views_eco
    make eco-cone-bad    # the ECO's cone comparison on bad inputs
    make xcheck xcheck-netlist eco-xcheck eco-xcheck-netlist   # four-state simulation after reset
    make pointer-settle eco-pointer-settle   # FIFO pointer clear against the minimum reset length
    make eco-notice-bad eco-review-bad eco-xcheck-bad pointer-settle-bad   # the checks on broken copies

`build/` holds every result and is rebuilt from committed files.
