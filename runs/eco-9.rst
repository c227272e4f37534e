eco-9: the whole ECO stage again, with the late-clock guard
===========================================================

In a clone of the project whose build folder held release-1's frozen results (the same final
database as route-8): `make eco-stage` from the first round on, with the stage scripts of
commit 9a6dba8 for the first round and of 6910bbf for the second to fourth rounds, the SLVT
swaps and finishing (6910bbf changes only the second round's guard, which the first round does
not run). Then `make signoff-eco SIGNOFF_ARGS=--record` at 6910bbf, with the [frozen] except
list written again from this run's instance report (it adds `clkbuf_leaf_4_fabric_clk`). New
in this run: repair_design in the later passes of a round's repair, balanced chain stitching,
and the late-clock guard (first without a floor, see below). Not signed off.

Stage (`make eco-stage` log, 8 threads, run beside a flow from an empty build folder)::

  patch: 826 cells added, 49 swept, 0 new scan nets
  change: round 1, repair pass 1, 3 start cells given their old size back
  change: 81 cells to place after repair, 17 start cells resized, 7549 fill cells taken out in all
  change: round 1, 1399 nets routed again
  eco_route: 2413.00 s
  clock_latency: 10 clock pins above 347 ps at SS before the guard
  clock_latency: clkbuf_leaf_4_fabric_clk BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, latest late pin 351.9 to 338.9 ps
  change: round 2, repair pass 1, 4 start cells given their old size back
  change: 45 cells to place after repair, 44 start cells resized, 366 fill cells taken out in all
  change: round 2, 96 nets routed again
  clock_slew: 1 drivers made stronger, worst clock pin slew 57.0 ps at TT
  eco_route_2: 2069.98 s
  clock_latency: 0 clock pins above 347 ps at SS before the guard
  change: round 2, 39 nets routed again          (third round)
  eco_route_3: 1600.34 s
  change: round 2, 14 nets routed again          (fourth round)
  eco_route_4: 1130.12 s
  vt_swap: 5 cells made SLVT, 0 setup endpoints left within 5.0 ps, hold 5.4 ps
  bus_clk      SS setup WNS     82.8 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS setup WNS     20.8 ps  TNS        0.0 ps  failing endpoints 0
  bus_clk      FF hold  WNS      5.4 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   FF hold  WNS      5.8 ps  TNS        0.0 ps  failing endpoints 0
  cells 50972, SLVT 5.5%, cell area 7420 um2
  # cells_added 971, cells_removed 49, cells_resized 60, cells_moved 0, nets_rerouted 1483

The same stage ran again in the fresh clone of release-2 (`make eco-stage` at 6910bbf, on the
frozen results that that clone built from an empty build folder): its final DEF, its instance
report and its chain order equal this run's byte for byte.

The first attempt of the second round stopped in repair with EST-0104 (inconsistent parasitics
state) after the guard had swapped a cell on SPEF parasitics; 6910bbf sets the parasitics up
again after a swap, and the stage went on from the second round.

Sign-off command (`signoff run signoff/rancagua_bit_eco.toml --record`)::

  N/A   lock         (nothing to compare: the clone stood outside the project's folder)
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 103 s
  PASS  structure    7 of 7 items passed, 115 s
  PASS  grid         7 of 7 items passed, 159 s
  PASS  bench        16 of 16 items passed, 180 s
  PASS  placement    4 of 4 items passed, 192 s
  PASS  coverage     3 of 3 items passed, 228 s
  PASS  crossings    14 of 14 items passed, 275 s
  PASS  frozen       7 of 7 items passed, 417 s
  PASS  parasitics   3 of 3 items passed, 426 s
  FAIL  electrical   7 of 13 items passed, 427 s
  PASS  slack        39 of 39 items passed, 434 s
  PASS  corners      11 of 11 items passed, 436 s
  PASS  macros       15 of 15 items passed, 467 s
  PASS  lvs          7 of 7 items passed, 551 s
  PASS  routing      6 of 6 items passed, 894 s
  PASS  power        4 of 4 items passed, 1050 s
  PASS  gatesim      24 of 24 items passed, 1229 s
  PASS  ir           2 of 2 items passed, 1317 s
  PASS  drc          3 of 3 items passed, 1376 s
  PASS  exceptions   3 of 3 items passed, 1525 s
  PASS  constrained  19 of 19 items passed, 1526 s
  PASS  sdc          23 of 23 items passed, 1537 s
  PASS  equiv        6 of 6 items passed, 1549 s
  PASS  rtl          6 of 6 items passed, 1688 s
  PASS  mutants      2 of 2 items passed, 1811 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rancagua_bit-eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock was N/A because the clone stood outside the project's folder. Figures: setup +21.5 ps,
hold +5.4 ps (FF), power 124.89 mW, IR drop 2.64%, clock slew 56.8 ps, skew 52.4 ps, latency
326.6 ps, port skew 30.9 ps, cell area 7,419.9 um2, 0 router violations; the frozen check's
figures: cells_added 971, cells_removed 49, cells_resized 60, cells_moved 0, nets_rerouted 2,086
(the stage's own list: 1,483). `--record` wrote the 18 figures of `rancagua_bit-eco` to
runs/signoff.csv.

electrical: pins over the 320 ps slew limit at every corner, no capacitance or fanout miss. At
SS 33 pins (27 SE pins and 6 pins of one logic net), at TT 27 SE pins, at FF 33 SE pins; the
worst is 392.6 ps at FF and 364.6 ps at SS, both on SE pins. eco-8's misses were at SS only.

- The SE pins are scan enables of flops on one scan-enable net, `net12056`, with 77 SE pins
  across 10.4 x 28.5 um, driven by `wire12057` (BUFx24), a buffer that the fourth round's
  repair_design inserted. At SS the buffer's output reads 29.8 ps and its far pins up to
  364.6 ps: the slew is the wire's. The net was rebuffered in each of the second, third and
  fourth rounds (`wire12025`, `wire12041`, `wire12057`), each time on the routed parasitics of
  the round before, with the new buffer legalized to the nearest run of fill, and the fourth
  round's result is not repaired again. In eco-8 the same net kept its first round's driver and
  passed. Its new SE loads are not the difference: in both runs the first round left 28 (eco-8)
  and 27 (eco-9) new SE pins on it.
- The 6 other pins at SS are on the net of INVx1 `_55877_` (up to 358.7 ps at `_69309_/A1`),
  eco-8's miss (385.7 ps). The fourth round's change stage was run again in a scratch folder on
  the same input (the third round's routed database and its SPEF), from a copy of the stage
  script that prints these slews (not committed): at
  the start `_55877_/Y` read 343.9 ps; repair_design made the inverter stronger (112.1 ps), the
  stage gave it its old size back since the stronger cell overlapped a neighbour, and the
  buffers that repair had put on its net brought its estimated slew to 210.6 ps. Routed, the
  same pins read up to 358.7 ps.

Both causes are one: repair's new buffers are timed on placement estimates, before they are
legalized into the nearest run of fill, and the last round's result is not repaired again.

Project scripts on the same database:

- scan shift through all 16 chains of the ECO's netlist and chain order: pass (293 s).
- chain check: PASS, 8,645 scan flops in 16 chains; bus_clk chains 631 to 635 flops, fabric_clk
  446 to 447 (eco-8: FAIL, 617 to 722).
- SLVT share 5.5%, pass; floorplan check, pass; timing-model check of the ECO's views: LIBERTY
  CHECK PASS (SS, TT and FF within 15 ps).
- clock script: FAIL on the fabric_clk port registers only, at SS in both modes. Insertion now
  meets its limit: fabric_clk 295.8 to 346.5 ps (eco-8: 356.7 ps), bus_clk 277.9 to 330.3 ps.
  The port registers spread 31.6 ps about their mean and lie 30.9 ps from the mean of all flops,
  against 29 ps: the guard took `clkbuf_leaf_4_fabric_clk` from BUFx8 to BUFx12f, and the
  registers beneath it, early already, fell to 295.8 ps (start: 310.7 ps). TT and FF pass.

What this run shows and what follows:

- The late-clock guard meets the insertion limit, and balanced stitching meets the chain check.
- The guard needs a floor. Written after this run: a trial may not take any register of a clock
  below the clock's mean less 26 ps (or its earliest register at the start, where that is
  lower). On eco-8's database the guard with the floor makes the branch's last buffer stronger
  instead (`clkbuf_1_0__f_u_ahb_regs.g_map_in[4].u_gate.gated_clk`, BUFx12 to BUFx12f) and takes
  the late pin from 356.7 to 346.1 ps. It has not run through a whole ECO stage.
- Slew is still missed, now for the third run in a row (eco-7, eco-8 and eco-9). More rounds of
  the same repair do not remove the cause above. Not yet written: repair timed again after its
  buffers are legalized (their nets estimated where they now stand, every other net on the
  routed parasitics), and a last slew repair judged on the routed database. A buffer in front
  of a kept start cell's loads (where a pin reads over 85% of the limit after repair) was tried
  in the scratch folder and dropped: on the fourth round's input it found no such net, since
  the estimate read 210.6 ps.
