eco-8: the ECO's fourth round and sign-off
==========================================

In the build folder of eco-5 to eco-7 (a copy of route-8's signed-off final database): the
fourth round on the third round's routed database, the SLVT swaps and finishing (commit
e08b833), then `signoff run signoff/rancagua_bit_eco.toml --record` and the project's scripts
on the result, with the sign-off configuration and the floorplan check of commit 6566193. This is the ECO's best result so far, and it is not signed off.

::

  change: round 2, repair pass 1, 4 start cells given their old size back
  change: 0 cells to place after repair, 25 start cells resized, 0 fill cells taken out in all
  change: round 2, 15 nets routed again
  clock_slew: 0 drivers made stronger, worst clock pin slew 56.6 ps at TT
  eco_route_4: 1403.67 s, peak memory 9659632 KB
  vt_swap: 0 setup endpoints within 5.0 ps at SS, hold 5.8 ps before
  bus_clk      SS setup WNS    106.4 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS setup WNS     19.7 ps  TNS        0.0 ps  failing endpoints 0
  bus_clk      FF hold  WNS      6.1 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   FF hold  WNS      5.8 ps  TNS        0.0 ps  failing endpoints 0
  # cells_added 924, cells_removed 49, cells_resized 87, cells_moved 0, nets_rerouted 1469

Sign-off command:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 99 s
  PASS  size         2 of 2 items passed, 105 s
  PASS  structure    7 of 7 items passed, 117 s
  PASS  coverage     3 of 3 items passed, 135 s
  PASS  grid         7 of 7 items passed, 187 s
  PASS  bench        16 of 16 items passed, 208 s
  PASS  crossings    14 of 14 items passed, 247 s
  PASS  frozen       7 of 7 items passed, 331 s
  PASS  parasitics   3 of 3 items passed, 348 s
  FAIL  electrical   11 of 13 items passed, 349 s
  PASS  slack        39 of 39 items passed, 358 s
  PASS  corners      11 of 11 items passed, 361 s
  PASS  lvs          7 of 7 items passed, 489 s
  PASS  macros       15 of 15 items passed, 651 s
  PASS  routing      6 of 6 items passed, 780 s
  PASS  power        4 of 4 items passed, 918 s
  PASS  gatesim      24 of 24 items passed, 1021 s
  PASS  ir           2 of 2 items passed, 1243 s
  PASS  drc          3 of 3 items passed, 1295 s
  PASS  exceptions   3 of 3 items passed, 1352 s
  PASS  clocks       16 of 16 items passed, 1353 s
  PASS  constrained  19 of 19 items passed, 1353 s
  PASS  sdc          23 of 23 items passed, 1368 s
  PASS  equiv        6 of 6 items passed, 1386 s
  PASS  rtl          6 of 6 items passed, 1463 s
  PASS  mutants      2 of 2 items passed, 1637 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL rancagua_bit-eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

electrical: 7 pins over the slew limit at SS in both modes, worst `_69309_/A1` at 385.7 ps and
`eco_cell_65/A` at 377.1 ps against 320 ps, six of them on the net of INVx1 `_55877_`.
Figures: setup +17.7 ps, hold +4.4 ps, power 124.88 mW, IR drop 2.64%, clock slew 56.6 ps,
skew 49.9 ps, latency 326.5 ps, port skew 30.2 ps, cell area 7,412.4 um2, no DRC marker in the
judged rules; the frozen check's figures: cells_added 924, cells_removed 49, cells_resized 87,
cells_moved 0, nets_rerouted 2,088 (the stage's own list: 1,469). `--record` wrote the 18
figures of `rancagua_bit-eco` to runs/signoff.csv.

Project scripts on the same database:

- scan shift through all 16 chains of the ECO's netlist and chain order: pass (312 s).
- SLVT share: 5.6% of cells, pass; flops all LVT.
- floorplan check: pass, once it read the frozen design's start of placement for the starting
  utilization (it stopped on a missing `2_3_pdn.odb` at first; fixed in the same commit as
  this record).
- chain check: FAIL, the bus_clk chains run from 617 to 722 flops; the check allows the
  shortest + 1 + 2%. The patch stitched each new flop ahead of its nearest scan flop, and
  most of the 138 new bus_clk flops sit in or near the room, on a few chains.
- clock script: FAIL at SS, fabric_clk insertion 356.7 ps against 350 ps on
  `u_ahb_regs.g_map_in[4].g_field[6].g_used.field_q[1]` (route-8: 348.0 ps at most), and the
  port registers' spread 29.3 ps against 29 ps. The ECO's rounds have no guard for late clock
  pins, which the frozen flow's change stage has.
- timing-model check on the ECO's views: LIBERTY CHECK PASS (SS, TT and FF within 15 ps).

Causes and the fixes written after this run. Both ran once through the first round's change
stage in a scratch build folder (commit 6566193, no routing): the chains came out at 631 to 635
flops (bus_clk) and 445 to 447 (fabric_clk), and the second repair pass found 4 slew misses on
the nets of the 3 start cells that got their old size back and buffered them (10 buffers). No
later round, routing or sign-off has run with them:

- electrical: the fourth round's repair did upsize the INVx1 that drives six of the seven pins,
  but the wider cell overlapped its neighbour, so the cell got its old size back and nothing
  else mended the net. `eco/flow/change.tcl` now runs repair_design again in each later pass,
  with such cells kept from repair, so that it buffers the net instead.
- chain balance: `eco/flow/patch.tcl` now lets a chain take new flops only up to the mean
  length of its clock's chains with the new flops counted in, and stitches each new flop ahead
  of the nearest scan flop among the chains with room.
- clock insertion: not yet written; the frozen flow's guard (take out the balance pad above a
  late clock pin, walking up to five stages through clock gates) is the candidate, with the
  pads it removes named in the [frozen] except list.
