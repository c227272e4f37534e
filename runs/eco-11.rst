eco-11: the whole ECO stage with the guard's floor and the slew rounds
=======================================================================

In release-2's fresh clone inside the project's folder, whose build folder had been empty for
release-2 and then held only release-2's frozen results (the ECO's folders were deleted first):
`make eco-stage` from the ECO's synthesis on, 8 threads, beside the eco-10 trial at 6 threads.
The stage ran with the scripts of commit ea9e374; the slew rounds' script was brought to
962e73d, whose change is to comments only, before the first slew round began. About 3 h 10 min
from synthesis to the instance report. Its sign-off is release-3 (`runs/release-3.rst`).

New against eco-9: the late-clock guard's floor, and the two slew rounds after the fourth round.

Stage (`make eco-stage` log)::

  cone_diff: 142 registers added, 0 removed, 288 endpoints changed, 684 cells copied,
             223 frozen nets reused, 544 of 586 candidate pairs proved equal
  patch: 826 cells added, 49 swept, 0 new scan nets
  change: round 1, 1399 nets routed again
  eco_route: 2058.99 s
  clock_latency: fabric_clk registers from 311.0 ps, mean 326.6 ps, floor 300.6 ps at SS
  clock_latency: 10 clock pins above 347 ps at SS before the guard
  clock_latency: clkbuf_1_0__f_u_ahb_regs.g_map_in\[4\].u_gate.gated_clk BUFx12_ASAP7_75t_L
                 to BUFx12f_ASAP7_75t_L, latest late pin 351.9 to 341.7 ps
  change: round 2, 96 nets routed again
  clock_slew: clkbuf_leaf_146_bus_clk_regs now BUFx10_ASAP7_75t_L, 56.7 ps at TT
  eco_route_2: 1707.73 s
  change: round 2, 39 nets routed again          (third round; guard: 0 pins above 347 ps)
  eco_route_3: 1450.42 s
  change: round 2, 16 nets routed again          (fourth round; guard: 0 pins above 347 ps)
  eco_route_4: 1151.45 s
  slew_round: pins over 304.0 ps on the routed parasitics at SS, TT or FF: 58 pins,
              worst u_read_path.u_rob.slot_split_q[114]$_DFFE_PP_/SE 405.6 ps
  slew_round: pass 1, 6 new cells legalized, 65 fill cells taken out in all
  slew_round: pass 1, pins over 304.0 ps after legalization: none
  slew_round: 12 nets routed again
  eco_route_slew1: 1440.84 s
  slew_round: pins over 304.0 ps on the routed parasitics at SS, TT or FF: none
  slew_round: nothing to repair, the routed database stands
  vt_swap: 0 cells made SLVT, 0 setup endpoints left within 5.0 ps, hold 5.3 ps
  bus_clk      SS setup WNS     82.8 ps      fabric_clk   SS setup WNS      5.6 ps
  bus_clk      FF hold  WNS      5.3 ps      fabric_clk   FF hold  WNS      5.8 ps
  cells 50976, SLVT 5.5%, cell area 7421 um2
  # cells_added 975, cells_removed 49, cells_resized 59, cells_moved 0, nets_rerouted 1492

With the floor, the guard made the AHB-Lite gated branch's last buffer stronger, as it did on
eco-8's database, instead of eco-9's fabric_clk leaf buffer. The project's clock script on this
database (`make eco-clock-check`, run before the sign-off as well as inside it) passes:

  SS fabric_clk insertion 309.9 to 345.7 ps, skew 35.8 ps; port registers spread 18.8 ps
  SS bus_clk insertion 277.4 to 329.8 ps, skew 52.5 ps; port registers spread 24.0 ps
  CLOCK CHECK PASS

The [frozen] except list was written again from this run's instance report
(`eco/flow/frozen_except.py`): it names the branch buffer in place of eco-9's leaf buffer. The
changed design's abstract and timing models in `views/eco` come from this run's final database
(`make eco-views ECO_VIEWS_RUN=eco-11`).

Sign-off command, in a run of its own to write the record (`make eco-signoff-command
SIGNOFF_THREADS=7 SIGNOFF_ARGS=--record` at commit cbbb938, beside the frozen design's
release-3 run)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 15 s
  PASS  frozen       7 of 7 items passed, 399 s
  PASS  electrical   13 of 13 items passed, 541 s
  PASS  slack        39 of 39 items passed, 552 s
  PASS  lvs          7 of 7 items passed, 663 s
  PASS  ir           2 of 2 items passed, 1259 s
  PASS  gatesim      24 of 24 items passed, 1642 s
  PASS  drc          3 of 3 items passed, 1774 s
  PASS  equiv        6 of 6 items passed, 1886 s
  PASS  mutants      2 of 2 items passed, 2181 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rancagua_bit-eco: 30 passed; not applicable: antenna, levels, faults, record

The other 19 checks passed as well (design, placement, size, structure, grid, crossings,
coverage, parasitics, corners, bench, macros, power, routing, exceptions, clocks, constrained,
sdc, rtl, goals). Items of note from its report:

- setup/func/SS +4.7 ps, `ahb_haddr[8]` to `u_ahb_regs.ahb_hrdata[12]` (eco-9: +21.5 ps; the
  cause of the difference was not traced)
- hold/func/FF +5.3 ps (`queue_base_q[1][173]` to `rdata_word[114]/SI`)
- slew: 0 pins over, worst 270.6 ps at FF (`slot_split_q[75]/SE`) and 269.1 ps at SS
- clock slew 56.8 ps at TT; IR drop 2.64% (VDD) and 2.45% (VSS); power 124.89 mW

The first attempt at this sign-off (inside `make signoff` at 53c814e, with `--release` and
`--record` together) stopped with `SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own`, for both designs; the project scripts of that attempt
all passed on both databases (scan shift, four-state simulation, clock script, SLVT share,
floorplan, chain and timing-model checks). A second attempt with `--record` alone at 53c814e
failed only `frozen`: the [frozen] except list gave the guard's bracketed buffer as
`g_map_in?4?`, which matched nothing. Single-check runs (`--only frozen`) then showed that
`?4?`, `[[]4[]]` and `??4??` match nothing and `[4]` as written matches, and
`eco/flow/frozen_except.py` now writes names as they read (cbbb938).
