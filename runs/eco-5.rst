eco-5 and eco-6: the ECO stage's rounds on route-8
==================================================

Both ran in one build folder on a copy of route-8's signed-off final database, at 8 threads.
eco-5 is the first round (commit 7e6a636) with a second round on its routed database (commit
ab34807, 15 ps of setup margin); eco-6 is the second round run again on the same first-round
database with 60 ps of margin and the clock slew guard (commit efe174c). Neither is kept. The
flow's own report is quoted; `signoff run` on eco-5's first round is summed up below it.

First round (eco-5)
-------------------

::

  cone_diff: 142 registers added, 0 removed, 288 endpoints changed, 684 cells copied, 223 frozen nets reused, 544 of 586 candidate pairs proved equal
  spef_without: 515 of 50963 nets left out, 1342 named
  change: repair round 1, 3 start cells given their old size back
  change: 56 cells to place after repair, 13 start cells resized, 7360 fill cells taken out in all
  change: 1400 nets routed again
  eco_route: detailed route passed in attempt 1, 0 untouched nets routed again
  eco_route: 1969.65 s, peak memory 9641844 KB
  bus_clk      SS setup WNS      2.0 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS setup WNS   -116.7 ps  TNS     -898.0 ps  failing endpoints 18
  bus_clk      FF hold  WNS      5.6 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   FF hold  WNS      4.5 ps  TNS        0.0 ps  failing endpoints 0
  # cells_added 882, cells_removed 49, cells_resized 10, cells_moved 0, nets_rerouted 1400

The change stage's report at global route gave +14.6 ps (fabric_clk). After routing, the
AHB-Lite read paths from `ahb_haddr` to `u_ahb_regs.ahb_hrdata` missed by up to 116.7 ps: the
nets that the change touched (the reused decode nets, with their new branches and buffers) read
several femtofarads more once routed than their placement estimates.

`signoff run signoff/rancagua_bit_eco.toml` on this database (the ECO bench patches were not yet
applied in that build folder, so the bench, coverage, mutants, gatesim, power and ir items
stopped on a missing file):

- pass: lock, placement, size, structure, grid, macros, parasitics, corners, lvs, routing, drc
  (no marker in the judged rules), equiv and rtl (the ECO's netlist against the changed RTL,
  with scan_en = 0), exceptions, constrained, sdc.
- fail: slack (-117.0 ps, the flow's -116.7 ps), electrical (93 pins over the slew limit at SS,
  worst 438 ps on new cells), clocks (clock slew 60.6 ps at TT on
  `u_read_path.u_rob.write_slot_q[0]`, against 58.8 ps in route-8 on the same pin; its leaf net
  was not touched), crossings (the notice's flop is named `split_notice` after synthesis, not
  `notice_q`), frozen (two except names that matched nothing).
- record: no row yet for `rancagua_bit-eco`.

Second round, 15 ps of margin (eco-5)
-------------------------------------

::

  change: round 2, repair pass 1, 5 start cells given their old size back
  change: 37 cells to place after repair, 20 start cells resized, 297 fill cells taken out in all
  change: round 2, 75 nets routed again
  eco_route_2: 1521.66 s, peak memory 9732216 KB
  bus_clk      SS setup WNS    106.1 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS setup WNS    -54.3 ps  TNS     -190.6 ps  failing endpoints 8
  fabric_clk   FF hold  WNS      5.5 ps  TNS        0.0 ps  failing endpoints 0

Repair on the extracted parasitics found 37 slew misses (34 buffers) and 13 setup misses, and
read +15.3 ps at global route; routed, the fabric_clk paths lost about 70 ps again.

Second round, 60 ps of margin and the clock slew guard (eco-6)
--------------------------------------------------------------

::

  change: round 2, repair pass 1, 6 start cells given their old size back
  change: 37 cells to place after repair, 51 start cells resized, 302 fill cells taken out in all
  change: round 2, 75 nets routed again
  clock_slew: clkbuf_leaf_146_bus_clk_regs now BUFx12_ASAP7_75t_L, u_read_path.u_rob.write_slot_q[0]$_DFF_P_/CLK reads 56.6 ps at TT
  eco_route_2: 1222.05 s, peak memory 9827124 KB
  bus_clk      SS setup WNS    106.4 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS setup WNS    -13.5 ps  TNS      -28.9 ps  failing endpoints 5
  fabric_clk   FF hold  WNS      5.8 ps  TNS        0.0 ps  failing endpoints 0
  # cells_added 919, cells_removed 49, cells_resized 52, cells_moved 0, nets_rerouted 1448

The change stage reported +60.5 ps after its repair, yet timing of the database that it wrote,
before routing, with the same parasitics, gives -10.1 ps on `ahb_haddr[4]` to
`u_ahb_regs.ahb_hrdata[18]`: the report is taken before the new buffers are legalized into
the nearest run of fill, and their moves lengthen the nets again. Routed, the worst path read
-13.5 ps. The next step is a third round on this routed database.
