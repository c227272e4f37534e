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

![routed layout of repair-1, frozen design, before fill](runs/layout.png)

## Status

This branch carries release 2.0's spare cells and the repair of two fabric-side reset faults. The
repair is in the RTL of every design (commit c2f8538): BRST_ACK is read under every reset cause,
through the pin map and inversion as they stand, and an EDGE_EN clear reaches the FIFO halves and
the bus side at the edge that commits it. The late change's patches apply to the repaired RTL with
no offset. The bench has tests that fail on the RTL before the repair and pass on it (`bus_reset`,
`reset_sweep` and `fabric_reset` run `ack_held`, the acknowledge sequence and `edge_clear` as
phases; `make power-up` runs `power_up` from time 0, and `make power-up-bad` sees it fail on a copy
whose BRST_ACK is cleared in an edge reset).

The repair went in by three runs. repair-1 (`runs/repair-1.rst`) built the frozen design and the
grade from an empty build folder, with the frozen design's spares, and signed off the frozen
design. repair-2 (`runs/repair-2.rst`) built the changed design on repair-1's frozen final
database, which it left unchanged, and closed the grade's clock tree on repair-1's grade
database from its late-pad stage on. repair-3 (`runs/repair-3.rst`) wrote every design's timing
models again, each input with its driver's slew and the output loads left to the top, and signed
off all three designs on those databases and views. Release 2.0 is not cut.

release-10 (`runs/release-10.rst`) ran `make signoff SIGNOFF_ARGS=--release` in a fresh clone of
59a3b07 with an empty build folder, on a machine whose stages take 1.4 to 2.4 times release-8's. The
frozen design, built again from nothing, wrote a LEF abstract and timing models byte for byte equal
to the committed `views/` and gave **SIGNOFF PASS** with `--release` (30 checks) and every project
step, with repair-1's figures. The grade's part was ended in its detailed route and the changed
design's in its ECO stage's second round, since neither could end within the time that the run had;
neither was signed off in release-10.

| Design | Base | State |
| --- | --- | --- |
| Frozen design, with spares | repair-1: new run from RTL, flow of 17a7e02 | **SIGNOFF PASS** with `--release` (30 checks); every project step passes (repair-1, again in repair-3 on its new timing models, and from an empty build folder at 59a3b07 in release-10) |
| Changed design | repair-2: the late change as an ECO on repair-1's frozen final database, flow of 6f9ed51 | **SIGNOFF PASS** with `--release` (31 checks); every project step passes, the clock script among them (repair-2, and again in repair-3 on its new timing models) |
| 1 GHz grade | repair-1 from RTL to its late-pad stage, repair-2 from there with two added stages, flow of 6f9ed51; no spares | **SIGNOFF PASS** with `--release` (30 checks, record renewed in a run of its own); every project step passes (repair-3, timing models of 57c6470) |

Frozen design, repair-1 (flow's report and the project's scripts on the final database; the
sign-off command with `--release` on the same database):

| Target | Specification | Frozen design (repair-1) |
| --- | --- | --- |
| setup at SS | bus_clk 1,176 ps, fabric_clk 2,000 ps | +28.6 ps (sign-off); +154.0 / +27.4 ps bus / fabric (flow's report) |
| hold at FF | 8 ps uncertainty | +6.0 ps (sign-off) |
| clock insertion | at most 350 ps | 346.5 ps (fabric_clk, SS), 340.0 ps (bus_clk, SS) |
| port registers about their mean | within 29 ps | 24.1 ps (fabric_clk, SS), 22.4 ps (bus_clk, SS) |
| ports against the neighbours' 350 ps | positive | worst +6.9 ps, hold of `m_axi_wdata[89]` at FF |
| static IR drop, power | 3% per rail; recorded | 2.64% (18.5 mV); 124.53 mW |
| SLVT share | at most 35% | 5.6%, every flop and clock cell LVT |
| size | about 50,000 placed cells | 50,664 cells, 7,373 um2, 42,099 synthesized |
| spares | 43 clusters, every logic cell within 20 um | 645 cells; worst 18.68 um |
| scan | 16 chains, shift through each | 8,515 flops in 16 chains, 86 spare flops on none; shift passes |
| four-state, pointer settle, timing models, pins | pass; models within 15 ps of flat timing | RTL and netlist pass; 118 of 118 bits; SS, TT and FF within 2.7 ps on every port and edge (repair-3); 1,736 pin shapes equal the released abstract |
| bench, coverage, mutants | 90%; 26 of 30 and 14 of 20 | 16 of 16 items; 100% lines and branches; 29 of 30, 19 of 20 |

Every figure in these two tables is from repair-1: the RTL of c2f8538 and the flow of 17a7e02,
from an empty build folder, signed off on the tree of a7623a2 (`runs/repair-1.rst`), but the
timing models' figure, which is repair-3's. repair-3 wrote the timing models again from the same
database and signed the design off again on the tree of 6827d59 with the same figures
(`runs/repair-3.rst`). release-10 built the design again from an empty build folder at 59a3b07
and repeated every figure in these tables (`runs/release-10.rst`).

Changed design and 1 GHz grade, repair-2 (the sign-off command with `--release`, the flow's
report and the project's scripts on each final database):

| Target | Specification | Changed design (repair-2) | 1 GHz grade (repair-2) |
| --- | --- | --- | --- |
| setup at SS | bus_clk 1,176 ps (grade 1,000 ps), fabric_clk 2,000 ps | +56.1 ps (sign-off); +64.8 / +54.7 ps bus / fabric (flow's report) | +28.3 ps (sign-off); +62.7 / +28.5 ps bus / fabric (flow's report) |
| hold at FF | 8 ps uncertainty | +5.1 ps (sign-off); +5.6 / +5.1 ps bus / fabric | +5.9 ps (sign-off); +6.7 / +5.9 ps bus / fabric |
| clock insertion | at most 350 ps | 346.3 ps (fabric_clk, SS), 348.8 ps (bus_clk, SS) | 346.8 ps (fabric_clk, SS), 343.9 ps (bus_clk, SS) |
| port registers about their mean | within 29 ps | 22.9 ps (fabric_clk, SS), 22.5 ps (bus_clk, SS) | 26.6 ps (fabric_clk, SS), 16.3 ps (bus_clk, SS) |
| ports against the neighbours' 350 ps | positive | worst +6.9 ps, hold of `m_axi_wdata[89]` at FF | worst +6.5 ps, hold of `m_axi_araddr[12]` at FF |
| static IR drop, power | 3% per rail (grade 2.7%); recorded | 2.64% (18.5 mV); 124.89 mW | 2.44% (17.1 mV); 134.87 mW |
| SLVT share | at most 35% | 5.7%, every flop LVT | 5.9%, every flop and clock cell LVT |
| size | about 50,000 placed cells | 51,508 cells, 7,495 um2; 898 added, 54 removed, 77 resized, 0 moved | 50,393 cells, 7,370 um2 |
| spares | changed design: 645 kept, none used | 645 kept in place and master, 0 used; worst distance 18.68 um | no spares |
| scan | 16 chains, shift through each | 8,653 flops in 16 chains, 86 spare flops on none; shift passes | 8,653 flops in 16 chains; shift passes |
| timing models | within 15 ps of flat timing | SS, TT and FF within 2.7 ps on every port and edge (repair-3) | SS, TT and FF within 5.4 ps on every port and edge (repair-3) |
| bench, coverage, mutants | 90%; 26 of 30 and 14 of 20 | 16 of 16 items; 100% lines and branches; 29 of 30, 19 of 20 | 16 of 16 items; 100% lines and branches; 29 of 30, 19 of 20 |

Every figure in this table is from repair-2 (`runs/repair-2.rst`): the RTL of c2f8538 and the
flow of 6f9ed51, the changed design signed off on the tree of bb23712 and the grade on the
tree of 235b80d; the timing models' figures are repair-3's. repair-3 wrote both designs' timing
models again from the same databases and signed both off again on the tree of 6827d59, with the
same sign-off figures and every project step passing (`runs/repair-3.rst`).

Each design's last stages are clock guards, each added after a miss that it names; the plan's
*Clocking* describes them. repair-1's first frozen database failed the sign-off command's clock
slew at TT (a north-band leaf net sent 40 um south) and then the project's clock script (two
balance pads in series beyond the change rounds' reach): `flow/leaf_route.tcl` and
`flow/late_pads.tcl`. The changed design's new wires load the frozen clock nets through their
coupling (the latest fabric register from 346.5 to 358.1 ps after the change's first round), so
its stage now ends with the same two guards. The grade's tree builder had put its own delay
buffers in front of twenty gated AHB-Lite branches (fabric_clk 382.7 ps in repair-1):
`flow/late_gates.tcl` hangs each late gate on an earlier buffer of its clock, and a repair round
follows it for the hold that the earlier launch takes (one scan hop at -3.6 ps at FF before it).

The metal-only trial ran again on the changed design's final database of repair-2
(metal-trial-2, `runs/metal-trial-2.rst`): the four spare gates routed clean, only metal and via
layers differ, the proof of the changed cones passes on the routed result, and the two changed
registers keep +157.3 and +185.5 ps of setup at SS. Its scripts (`eco/metal`, `make metal-trial`,
`make metal-bad`) stay outside the build and CI and ran at commit a8a8a2f with the gate table of
the commit that records that run; the table names one instance of that database (`_70552_`).

Release 1.2 (`doc/release.rst`) is the released state: all three designs were **signed off and released** there, with the two fabric-side reset faults still in their RTL. Its
release run, release-8 (`runs/release-8.rst`), ran `make signoff SIGNOFF_ARGS=--release` in a
fresh clone of commit 2e3205c with an empty build folder: all three designs were built from
nothing, each gave `SIGNOFF PASS` with `--release` and passed every project step, the reset
sweep among them (180 of 180 runs; every named run failed on both broken inputs), in 3 h 49 min
with the grade beside the released designs on 4 threads.

- The frozen and changed designs have release 1.1's figures, synthesized netlist, SDC and views:
  their netlists, LEF, Liberty and SDC files have release 1.1's checksums, and their GDS and
  SPEF files its sizes (`make release-compare`).
- The 1 GHz grade repeats route-1g-3 (`runs/route-1g-3.rst`, built from release-7's routed
  database) in every figure below, and its LEF and Liberty files equal `views/1g` of that commit.
  Its coverage passes with the bench model's DRAIN history fixed at its cause (commit 23906d6,
  `runs/reset-sweep-1.rst`, design review G16).

| Target | Specification | Frozen design | Changed design | 1 GHz grade (release-8) | State |
| --- | --- | --- | --- | --- | --- |
| setup at SS, 5% OCV | fabric_clk 2,000 ps with 60 ps uncertainty, bus_clk 1,176 ps with 35 ps | +18.5 ps, `ahb_haddr[10]` to `u_ahb_regs.ahb_hrdata[23]$_DFF_P_/D` | +36.3 ps, `ahb_haddr[4]` to `u_ahb_regs.ahb_hrdata[29]$_DFF_P_/D` | +69.0 ps, `ahb_haddr[4]` to `u_ahb_regs.ahb_hrdata[5]$_DFF_P_/D`; bus_clk at 1,000 ps: +89.3 ps (the skid gate's enable, `make groups`); +342.0 ps at FF; met | met |
| hold at SS, TT and FF | 8 ps uncertainty | +5.2 ps at FF, `u_rx0_fifo.slot1_q[77]$_DFF_P_` to `u_edge.lout_q[224]$_DFF_P_` | +5.3 ps at FF, `u_read_path.u_read_engine.queue_base_q[1][173]$_DFFE_PP_` to `u_read_path.u_rob.rdata_word[114]$_DFF_P_` | +5.9 ps at FF, `u_read_path.u_read_engine.request_seq_q[4]$_SDFFE_PN0P_` to `u_read_path.u_read_engine.burst_skid_q[40]$_DFF_P_`; +10.3 ps at SS; met | met |
| clock insertion | at most 350 ps, every corner | 348.0 ps (fabric_clk, SS) | 345.7 ps (fabric_clk, SS) | 344.2 ps (fabric_clk, SS); 261.5 ps at TT, 214.4 ps at FF; bus_clk 335.8 ps at SS; met | met |
| port registers about their mean | within 29 ps | 23.7 ps (fabric_clk, SS) | 18.8 ps (fabric_clk, SS) | 23.9 ps (fabric_clk, SS); met | met |
| ports against the neighbours' 350 ps | positive setup and hold | worst +5.8 ps, hold of `m_axis1_tkeep[0]` at FF | worst +6.0 ps, hold of `m_axis1_tkeep[0]` at FF | worst +7.3 ps, hold of `m_axi_wdata[47]` at FF; met | met |
| slew, capacitance | Liberty's limits, 320 ps | no pin over; worst 272.5 ps at `_69330_/A1` (SS) | no pin over; worst 270.6 ps at `u_read_path.u_rob.slot_split_q[75]$_DFFE_PP_/SE` (FF) | no pin over; worst 269.8 ps at `_53259_/A2` (SS); met | met |
| clock slew | 60 ps | 58.8 ps at TT | 56.8 ps at TT | 46.4 ps at TT; met | met |
| static IR drop | at most 3% per rail | 2.64% (VDD), 2.45% (VSS) | 2.64% (VDD), 2.45% (VSS) | 2.44% (VDD), 2.30% (VSS), against the grade's 2.7%; met | met |
| power on the workload | no limit; recorded | 124.5 mW | 124.9 mW | 134.9 mW; recorded | recorded |
| SLVT share | at most 35% of cells | 5.5% | 5.5% | 5.2%, every flop LVT; met | met |
| outline, pins, layers | 286.20 x 71.55 um; pins on their edges; signals M2 to M7 | met, fixed at freeze | kept (frozen table) | released outline and pins, database and LEF equal to the released abstract; met | met |
| size | about 50,000 placed cells | 50,050 placed, 42,435 synthesized | 975 added, 49 removed, 64 resized, 0 moved | 50,874 placed, 42,994 synthesized; met | met |
| read and write rate, reads outstanding | 100% of fabric cycles; 64 | 100%, 100%; 64 | 100%, 100%; 64 | 100%, 100%; 64, also with every NoC latency at the limit (bench-5); met on RTL | met on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 bench items; 100%, 100%; 29 of 30, 19 of 20 | 16 of 16 bench items; 100%, 100%; 29 of 30, 19 of 20 | 16 of 16 bench items; 100%, 100%; 29 of 30, 19 of 20; met | met |
| gate-level simulation, equivalence, crossings | pass | 24 of 24; pass; 386 crossings named | 24 of 24; pass; 388 crossings named | 24 of 24; pass; 388 crossings named; met | met |
| scan | 16 chains, shift through every chain | 8,507 flops in 16 chains, shift passes | 8,645 flops in 16 chains, shift passes | 8,645 flops in 16 chains, shift passes; met | met |
| four-state simulation after reset | no control output unknown | RTL and final netlist pass | RTL and final netlist pass, STATUS read from a one-cycle AHB-Lite reset | RTL and final netlist pass; met | met |
| FIFO pointer clear before the far side leaves its flush | resets at their minimum length | 118 of 118 bits settle, worst margin 21,507.9 ps | 118 of 118 bits, worst margin 21,505.8 ps | 118 of 118 bits, worst margin 21,532.3 ps; met | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 30 checks | SIGNOFF PASS with --release, 31 checks | SIGNOFF PASS with --release, 30 checks; met | met |

Every figure in the table is from release-8 (commit 2e3205c, `runs/release-8.rst`): the
sign-off command with `--release` and the project's steps, on databases built from an empty
build folder; the bus clock's gate enables are `make groups` on the grade's final database. The
released designs' figures equal release-7's and release-6's, and the grade's equal route-1g-3's.
The grade's specification differs in the bus_clk period (1,000 ps) and the IR share (2.7% per
rail).

## Open items and known weaknesses

- Release 2.0 is not cut. The three designs were signed off in three runs (repair-1 to repair-3)
  on one machine whose build folder kept repair-1's results. The release run from a fresh clone
  (release-10) rebuilt and signed off the frozen design only; the changed design's part and the
  grade's part were ended before their sign-off. On this machine the whole command takes longer
  than one run can have here (the whole command, whose longest part is the grade's, took 3 h 49 min
  in release-8 and scales to 5 to 9 hours by release-10's stage times), so release 2.0 needs the
  grade's part
  (`make signoff-1g SIGNOFF_ARGS=--release`) and the released designs' part
  (`make signoff-released SIGNOFF_ARGS=--release`) run from empty build folders at one commit in
  runs of their own, or a faster machine.
- The timing models' check arcs are scalar: each input is timed with the slew that the
  specification's driver (BUFx2, BUFx4 on AHB-Lite inputs) gives it into the pin's capacitance,
  106.9 ps rising on `fabric_clk` at SS in the grade. A top that drives the clock pins with a
  sharper edge clocks the block a little earlier than the models say (the models' clock-tree arcs
  moved 10 to 15 ps at SS between an ideal edge and that slew, repair-3). The models differ from
  flat timing by up to 5.4 ps (grade) because the top drives the pin as a lumped load.
- The grade's clock targets are met with little room: fabric_clk 346.8 ps against 350, port
  registers 26.6 ps about their mean against 29. The last guard's choices rest on its timer with
  placement estimates for the moved gates' nets, which read -15.7 to +6.7 ps from the routed
  extraction in gates-1g-3, and on stronger-cell trials that the routed layout gave about half of
  (`runs/repair-2.rst`). The changed design's bus_clk reads 348.8 ps at SS.
- The change stage's late-clock guard judges a trial by the latest of all late pins, so with
  several late branches no single stronger buffer improves that figure and it stops (316 pins in
  the second round of repair-2); the two last guards at the end of the stage mend them instead.
- `make grade-release-compare` compares the grade's views with release 1.2's and holds only for a
  build of release 1.2's commit 2e3205c; it is no longer a sign-off step.
- BRST_ACK is read through the map as it stands, so a MAP_IN or INV_IN write while BUS_RESET and
  BUS_LIVE are 1 counts as an acknowledge if the new pin is at 1 (*Rancagua-BIT interface*,
  *STATUS*). The bench's fabric agent drives the pin that the tile reads, so the bench never makes
  such a write acknowledge by accident, and no test makes one on purpose.
- The bench list holds 12 runs, its maximum, so the new reset tests run as phases of `bus_reset`,
  `reset_sweep` and `fabric_reset`, and `power_up` from time 0 runs only in `make power-up`,
  outside the sign-off command's bench.
- The locked bench's `ahb` run writes CTRL only with values that leave EDGE_EN as it was before a
  read of CTRL, so it does not see a read of CTRL that returns the old EDGE_EN at the edge that
  commits its write. `make ahb-ctrl` (a CI step) runs `ctrl_forward`, a bench run that
  `tests/ahb_ctrl/ctrl_forward.patch` adds to a copy of the frozen bench, on `rtl/`, and
  `make ahb-ctrl-bad` sees it fail on a copy whose commit decode no longer marks CTRL writable.
  It runs outside the sign-off command's bench (whose list is full and whose files are locked),
  and only on the frozen design's RTL; the changed design and the grade share the AHB-Lite slave's
  CTRL decode, but the run is not built on their bench.
- `tests/cases/model_drain_3967c23.patch` and its late-change copy apply to the bench with line
  offsets since the new tests; the reset sweep accepts offsets and rejects fuzz.
- The change stage's random patterns (`eco/flow/cone_diff.py`) missed the interrupt-any register
  in the metal trial, whose new term shows in about 1 pattern in 10,000. The trial's endpoint
  comparison found it.

- The fabric tree missed its own targets on global routes in three tree-stage attempts
  (trial-1g-3 and its variants, port registers 44.5 to 48.1 ps about their mean); only the
  balance on the extracted routed layout (the clock stage) brings the spread within 29 ps and the
  latest sink under 350 ps. The stage's changes are judged on the timer, which does not see the
  legalization's moves: a stronger gate came out 3.0 ps later where the timer had it 3.4 ps
  earlier (trial-1g-4). The read engine's burst and skid clock gates are clocked 28 ps later
  (G8, route-1g-3), but the stage's timer had their registers as before where the extraction
  after routing read them 11 to 13 ps later (the bus clock's latest sink 335.8 ps against 350);
  the skid gate's enable (+89.3 ps) is again the bus clock's worst path, beside the response
  record (+90.1 ps).
- The ECO rounds call the incremental global router as the clock stage did before trial-1g-4,
  but measured on release-7's databases they leave the tree's inner nets where the route stage
  put them (`scripts/clock_layers.py`, inner nets being those that drive only buffers and clock
  gates): in the grade 368.0 of 7,120.8 um on M2 and M3 after the clock stage and 369.7 of
  7,123.0 um after both ECO rounds, in the frozen design 423.9 of 6,629.8 um after routing and
  423.6 of 6,610.6 um in the final database. The few inner nets with more than 10 um on M2 and M3
  come so from the route stage (the grade's `delaynet_9_fabric_clk`, 29.0 of 131.0 um; the frozen
  design's `clknet_0_u_ahb_regs.g_map_in[4].u_gate.gated_clk`, 28.0 of 140.0 um). The tree and
  global-route stages' own incremental routes were not measured apart from the route stage.
- Every agent of the bench draws from one random stream, so a build that orders the bench's
  processes differently (the coverage build) runs another stimulus for the same seed. The reset
  sweep (`make reset-sweep`, `eco-reset-sweep`, `grade-reset-sweep`, steps of `make signoff`)
  therefore runs `reset_sweep` seeds 1 to 30 in both builds of each bench, 180 runs. The agents
  that would change are locked.
- The bench model's status history drops a change whose value the history already holds at that
  time, even where a later-dated change of the other value is recorded. The DRAIN fix dates
  DRAIN's updates after the latest epoch switch, but the same hazard stays for the other bits: a
  bus reset within 4 ns after BRST_ACK, whose BUS_RESET clear the model dates later, leaves the
  model at 0 where the RTL shows 1 (a directed case in a copy of the bench, G16). The locked
  stimuli never make it, and none of the sweep's 1,920 bus resets falls inside an AHB-Lite
  reset's dated cycle, so only that directed case covers the DRAIN fix's bus-reset line.
- The workload at the NoC latency limit (bench-5) holds both rates at 100% at the limit and 8
  cycles past it, and the read rate falls 12 cycles past it. With the reads alone fixed, the
  steady read rate held up to 9 cycles past the limit, and the figure over the whole window
  hides a small steady shortfall for a few cycles more.

- Hold is thin at FF in all three designs: +5.2 ps (frozen), +5.3 ps (changed) and +5.9 ps
  (grade), and +5.8 ps, +6.0 ps and +7.3 ps on the outputs against the neighbours' clock.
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
- `make signoff` from an empty build folder took 3 h 49 min with the grade beside the released
  designs on release-8's machine (4 h 16 min in release-7). On the present machine (15 cores at
  2.0 GHz) the frozen flow alone took 2 h 50 min to its final database in release-10, its global
  and detailed routes 1.8 to 2.4 times release-8's; the grade's part is the longest.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: ports, lanes, flow control, registers and reset behaviour.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the Murphi models of the read ordering rules.
- `doc/integration.rst`: clocks, port timing, supply, pins, resets and views for the SoC top.
- `doc/release.rst`: the releases, how each was built, and the views with their sizes and checksums.
- `runs/`: the table of runs and a record of each run that decided something.
- `views/`: the frozen design's LEF abstract and Liberty timing models (from repair-1's database),
  in `views/eco/` the changed design's and in `views/1g/` the 1 GHz grade's (from repair-2's), all
  written by `make views` (the timing models by repair-3's scripts) and compared by sign-off with
  the ones it rebuilds.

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
    make liberty-check   # the timing models against flat timing of the final layout, each port and edge
    make liberty-check-bad   # the same check on an altered arc and on a cut and a garbled report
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
    make views GRADE=1g  # the grade's views in build/views_1g, from constraints/1g
    make views-commit GRADE=1g   # the grade's LEF and Liberty into views/1g
    make check-pins-lef GRADE=1g check-pins-lef-bad GRADE=1g   # the grade's LEF against the released one
    make groups GRADE=1g GROUPS_DB=... GROUPS_PARASITICS=...   # the run records' path groups of one database
    make latency-limit latency-limit-bad   # the workload with every NoC latency at the limit, and past it
    make ahb-ctrl ahb-ctrl-bad   # CTRL read as a write that changes EDGE_EN commits, on rtl/
                     # and on a copy whose CTRL write is not forwarded to the read
    make reset-sweep eco-reset-sweep grade-reset-sweep   # reset_sweep seeds 1 to 30 in the plain and
                     # coverage builds of each bench, then its named runs on a sticking DRAIN and on the
                     # model before the DRAIN fix (records in build/reset_sweep); make reset-sweeps runs all three

    make release-compare RELEASE="Release 1.1" release-compare-bad   # the released designs' views
                     # of a build against a release's table in doc/release.rst, and on a changed copy

`build/` holds every result and is rebuilt from committed files.
