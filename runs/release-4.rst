release-4: from an empty build folder, the frozen design with --release
=======================================================================

A fresh clone of the project inside the project's folder, with its build folder a link to a new
empty folder under /var/cache, at 8 threads throughout.

The frozen flow ran first, at commit 6714865 (`make finish`). Its first attempt stopped after
the global route's timing report, when the layout picture could not start: the Python
interpreter that PYTHON_EXE names had gone from the machine (`couldn't execute
"/opt/eda/bin/python3": no such file or directory`). With the interpreter back, `make finish`
ran again and kept every stage through the clock tree by its content stamp. The clone was then
brought to commit 81b6221, whose changes to 6714865 touch none of the frozen flow's inputs (no
file under rtl/, flow/ or constraints/, nor design.json), and `make signoff SIGNOFF_ARGS=--release`
ran there: every frozen stage was kept ("inputs unchanged, final.odb kept"), and the frozen
design's views and checks and the ECO stage ran from nothing.

Time taken by each part:

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Wall time
   * - frozen flow, synthesis to the clock tree (first attempt)
     - 6714865
     - 19 min 25 s (synth 162 s, floorplan to pins 36 s, grid 64 s, placement 293 s, tree 611 s)
   * - global route, first attempt, stopped at the layout picture
     - 6714865
     - 11 min 3 s
   * - frozen flow, global route to GDS (second attempt)
     - 6714865
     - 1 h 50 min (global route 767 s, detailed route 2,841 s, change stage 1,390 s and
       1,396 s, finishing 255 s)
   * - frozen design: views, then the sign-off command and the project's scripts side by side
     - 81b6221
     - 44 min 37 s (views 11 min, sign-off command 2,002 s)
   * - ECO stage, beside the frozen design's checks and then alone
     - 81b6221
     - 3 h 2 min until it was stopped in the first slew round's detailed route (started 05:55 UTC,
       stopped 08:57 UTC; routes 2,534 s, 1,926 s, 1,454 s and 1,097 s)


Frozen design::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 10 s
  PASS  crossings    12 of 12 items passed, 283 s
  PASS  equiv        6 of 6 items passed, 408 s
  PASS  bench        16 of 16 items passed, 427 s
  PASS  slack        39 of 39 items passed, 532 s
  PASS  gatesim      24 of 24 items passed, 1494 s
  PASS  drc          3 of 3 items passed, 1573 s
  PASS  mutants      2 of 2 items passed, 2002 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit: 30 passed; not applicable: frozen, antenna, levels, faults

  scan_shift: final PASS in 395 s
  xcheck: rtl PASS in 2 s
  xcheck: netlist PASS in 61 s
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21507.9 ps
  CLOCK CHECK PASS
  VT SHARE PASS
  check_floorplan: all checks pass
  check_scan: PASS, 8507 scan flops in 16 chains
  LIBERTY CHECK PASS

The other checks passed as well (design, size, structure, placement, grid, coverage,
parasitics, electrical, corners, lvs, routing, macros, power, ir, rtl, clocks, exceptions,
constrained, sdc, goals). The flow's final report and the figures equal route-8's and
release-3's: bus_clk setup +147.1 ps and fabric_clk +19.0 ps in the flow's report, 50,050 cells;
sign-off setup +18.5 ps, hold +5.2 ps, 124.49 mW, 42,435 synthesized cells.

Changed design (ECO stage from its synthesis on)::

  eco_synth: 169.51 s
  cone_diff: 142 registers added, 0 removed, 288 endpoints changed, 684 cells copied,
             223 frozen nets reused, 544 of 586 candidate pairs proved equal
  patch: 826 cells added, 49 swept, 0 new scan nets
  change: round 1, 1399 nets routed again
  eco_route: 2534.44 s
  clock_latency: clkbuf_1_0__f_u_ahb_regs.g_map_in\[4\].u_gate.gated_clk BUFx12_ASAP7_75t_L
                 to BUFx12f_ASAP7_75t_L, latest late pin 351.9 to 341.7 ps
  change: round 2, 96 nets routed again
  clock_slew: clkbuf_leaf_146_bus_clk_regs now BUFx10_ASAP7_75t_L, 56.7 ps at TT
  eco_route_2: 1925.53 s
  change: round 2, 39 nets routed again          (third round; guard: 0 pins above 347 ps)
  eco_route_3: 1454.37 s
  change: round 2, 16 nets routed again          (fourth round; guard: 0 pins above 347 ps)
  eco_route_4: 1097.33 s
  slew_round: pins over 304.0 ps on the routed parasitics at SS, TT or FF: 58 pins,
              worst u_read_path.u_rob.slot_split_q[114]$_DFFE_PP_/SE 405.6 ps
  slew_round: pass 1, 6 new cells legalized, 6 in all, 65 fill cells taken out in all
  slew_round: pass 1, pins over 304.0 ps after legalization: none
  slew_round: 12 nets routed again

Up to where it was stopped, the ECO stage repeated eco-11 line for line: the same cone
comparison, the same guard choice, 96, 39 and 16 nets in the second to fourth rounds, and 58
slew pins, 6 new cells and 12 nets in the first slew round. It was stopped during that round's
detailed route, so that the work could be recorded within the session; the second slew round,
the threshold swaps, the finishing and the changed design's views and checks did not run in this
clone, and this run signs off the frozen design only. The changed design's `--release` run is release-5,
on eco-12's build folder.
