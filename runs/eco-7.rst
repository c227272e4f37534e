eco-7: the ECO's third round and SLVT swaps
===========================================

In the build folder of eco-5 and eco-6, on eco-6's routed database: the third round (commit
2d5665a), then the SLVT swaps and finishing (commit 8a7a965), at 8 threads.

::

  change: round 2, repair pass 1, 10 start cells given their old size back
  change: 5 cells to place after repair, 40 start cells resized, 39 fill cells taken out in all
  change: round 2, 42 nets routed again
  clock_slew: 0 drivers made stronger, worst clock pin slew 56.5 ps at TT
  eco_route_3: 1056.62 s, peak memory 10717836 KB
  fabric_clk   SS setup WNS     -1.4 ps  TNS       -1.4 ps  failing endpoints 1
  vt_swap: 1 setup endpoints within 5.0 ps at SS, hold 5.8 ps before
  vt_swap: 12 cells made SLVT, 0 setup endpoints left within 5.0 ps, hold 5.8 ps
  bus_clk      SS setup WNS    106.4 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS setup WNS     22.0 ps  TNS        0.0 ps  failing endpoints 0
  bus_clk      FF hold  WNS      6.1 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   FF hold  WNS      5.8 ps  TNS        0.0 ps  failing endpoints 0
  # cells_added 924, cells_removed 49, cells_resized 77, cells_moved 0, nets_rerouted 1468

Timing of the third round's database before routing, with its parasitics, gave +51.2 ps at
fabric_clk; once routed, the new STATUS bit 8 path (`ahb_haddr[9]` to `u_ahb_regs.ahb_hrdata[8]`,
through the room beside the request table and back) read -1.4 ps. The twelve SLVT swaps on that
path left no endpoint within 5 ps.

`signoff run signoff/rancagua_bit_eco.toml --record` on the result (the eco-7 build folder, with
the change's RTL and bench patches applied), in the order that it printed:

- pass: lock, design, size, structure, grid, placement, bench (16 of 16), coverage, crossings
  (14 of 14, the notice and its echo included), parasitics, slack (every mode and corner),
  corners, lvs, macros.
- fail: electrical, 7 pins over the slew limit at SS, worst `_69309_/A1` at 389.7 ps and
  `eco_cell_65/A` at 380.9 ps against 320 ps. Six of them are the loads of one frozen net,
  `_26292_` (INVx1 `_55877_`), to which the change added loads; an SLVT driver reads 340.5 ps.
- fail: frozen, clock_tree: the clock slew guard's stronger leaf driver
  (`clkbuf_leaf_146_bus_clk_regs`, BUFx8 to BUFx12 in place) was not yet in the except list.
- N/A: rebuilt (no ECO views committed yet), antenna.
- pass as well: routing, power (124.88 mW on the workload), ir, gatesim (24 of 24), drc (no
  marker in the judged rules), clocks (worst clock slew 56.6 ps at TT, skew 49.9 ps), exceptions,
  constrained, sdc, equiv and rtl (compared with scan_en = 0), mutants, goals.
- N/A: levels, faults; record wrote the ECO's 18 figures to runs/signoff.csv.
- Verdict: SIGNOFF FAIL, 27 passed; failed: frozen, electrical.
- Figures: setup +21.1 ps, hold +4.8 ps, frozen check's cells_added 924, cells_removed 49,
  cells_resized 77, cells_moved 0, nets_rerouted 2081 (the stage's own list: 1,468).

The clock slew guard's driver is now in the except list (`eco/flow/frozen_except.py` writes the
resized clock-tree cells too), and a fourth round repairs the slew misses on the routed
parasitics.
