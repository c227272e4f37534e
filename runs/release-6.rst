release-6: both designs with --release from an empty build folder, at one commit
================================================================================

A fresh clone of commit 44f64ce inside the project's folder, with its build folder a link to a
new empty folder under /var/cache, on a machine whose build cache was empty. One command, at the
default 8 threads, with nothing else heavy beside it (one run of the test command in the working
checkout, 4 threads, during synthesis and placement)::

  make signoff SIGNOFF_ARGS=--release

It started at 09:23:17 UTC and ended at 12:51:18 UTC: 3 h 28 min 1 s of wall time, exit 0, and
its last line was "make signoff: both designs passed every step". Peak memory 10.8 GB (the ECO
stage's second detailed route).

Time taken by each part (from the stage logs and the files' times):

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - frozen flow, synthesis to the final database
     - 1 h 5 min 39 s (synthesis 89 s, floorplan to pins 20 s, grid 37 s, placement 182 s, tree
       354 s, global route 351 s, detailed route 1,265 s, change stage 866 s and 758 s,
       finishing 142 s)
   * - cell count check
     - about 2 min
   * - frozen design: views (6 min), then the sign-off command and the project's scripts side by
       side (21 min 51 s, sign-off command 1,303 s)
     - about 28 min, beside the ECO stage
   * - ECO stage from its synthesis to its final database, beside the frozen design's checks and
       then alone
     - 1 h 52 min (synthesis 94 s; change rounds 229, 267, 232 and 235 s; detailed routes 1,343,
       859, 841 and 605 s; slew rounds 337 s and 168 s with a route of 816 s between; the
       threshold swaps; finishing 146 s)
   * - changed design: patched RTL and bench, views, then the sign-off command and the project's
       scripts
     - 28 min 20 s (sign-off command 1,302 s)

Frozen design::

  PASS  rebuilt      7 of 7 items passed, 6 s
  PASS  crossings    12 of 12 items passed, 213 s
  PASS  bench        16 of 16 items passed, 240 s
  PASS  slack        39 of 39 items passed, 300 s
  PASS  drc          3 of 3 items passed, 927 s
  PASS  gatesim      24 of 24 items passed, 933 s
  PASS  mutants      2 of 2 items passed, 1303 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit: 30 passed; not applicable: frozen, antenna, levels, faults

  scan_shift: final PASS in 268 s
  xcheck: rtl PASS in 1 s
  xcheck: netlist PASS in 32 s
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21507.9 ps
  CLOCK CHECK PASS
  VT SHARE PASS
  check_floorplan: all checks pass
  check_scan: PASS, 8507 scan flops in 16 chains
  LIBERTY CHECK PASS

The other checks passed as well (lock, design, size, structure, grid, equiv, placement,
coverage, lvs, parasitics, electrical, corners, power, routing, macros, ir, clocks,
constrained, exceptions, sdc, rtl, goals). Setup +18.5 ps (`ahb_haddr[10]` to
`u_ahb_regs.ahb_hrdata[23]$_DFF_P_/D`, func SS), hold +5.2 ps (FF,
`u_rx0_fifo.slot1_q[77]$_DFF_P_/QN` to `u_edge.lout_q[224]$_DFF_P_/D`), 124.49 mW, 42,435
synthesized cells: the figures of release-4 and of the record. The views' netlists, LEF and
Liberty files equal release-2's byte for byte (`doc/release.rst`); the GDS and SPEF files differ
in checksum only through their date fields, with equal sizes.

Changed design (the ECO stage from its synthesis on)::

  eco_synth: 94.28 s
  cone_diff: 142 registers added, 0 removed, 288 endpoints changed, 684 cells copied,
             223 frozen nets reused, 544 of 586 candidate pairs proved equal
  patch: 826 cells added, 49 swept, 0 new scan nets
  change: round 1, 1399 nets routed again
  change: round 2, 96 nets routed again
  change: round 2, 39 nets routed again          (third round)
  change: round 2, 16 nets routed again          (fourth round)
  slew_round: pins over 304.0 ps on the routed parasitics at SS, TT or FF: 58 pins,
              worst u_read_path.u_rob.slot_split_q[114]$_DFFE_PP_/SE 405.6 ps
  slew_round: pass 1, 6 new cells legalized, 6 in all, 65 fill cells taken out in all
  slew_round: 12 nets routed again
  vt_swap: 2 setup endpoints within 25.0 ps at SS, hold 5.3 ps before
  vt_swap: 8 cells made SLVT, 0 setup endpoints left within 25.0 ps, hold 5.3 ps
  # cells_added 975, cells_removed 49, cells_resized 64, cells_moved 0

  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  crossings    14 of 14 items passed, 143 s
  PASS  bench        16 of 16 items passed, 178 s
  PASS  frozen       7 of 7 items passed, 187 s
  PASS  slack        39 of 39 items passed, 297 s
  PASS  gatesim      24 of 24 items passed, 906 s
  PASS  drc          3 of 3 items passed, 932 s
  PASS  equiv        6 of 6 items passed, 1010 s
  PASS  mutants      2 of 2 items passed, 1302 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit-eco: 31 passed; not applicable: antenna, levels, faults

  scan_shift: final PASS in 210 s
  xcheck: eco_rtl PASS in 1 s
  xcheck: eco_netlist PASS in 21 s
  CLOCK CHECK PASS
  VT SHARE PASS
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21505.8 ps
  check_floorplan: all checks pass
  check_scan: PASS, 8645 scan flops in 16 chains
  LIBERTY CHECK PASS
  make signoff: every step passed in build/signoff_steps_eco

The other checks passed as well (lock, design, size, structure, placement, grid, coverage,
macros, parasitics, electrical, corners, lvs, routing, power, ir, clocks, exceptions,
constrained, sdc, rtl, goals). Setup +36.3 ps (`ahb_haddr[4]` to
`u_ahb_regs.ahb_hrdata[29]$_DFF_P_/D`, func SS), hold +5.3 ps (FF,
`u_read_path.u_read_engine.queue_base_q[1][173]$_DFFE_PP_/QN` to
`u_read_path.u_rob.rdata_word[114]$_DFF_P_/SI`), 124.89 mW: eco-12's record. The ECO stage
repeated eco-11's lines and eco-12's swaps (the same 8 cells, among them `rebuffer12049` and
`wire12009`). The rebuilt LEF and the six Liberty files equal the committed ones in `views/eco/`
byte for byte, and the netlists equal release-5's; the GDS and SPEF files have release-5's sizes
and differ in checksum (release-5's files were not kept on this machine, so the difference was
not read beyond the SPEF's `*DATE` line and the GDS date fields, which differ by construction).

Stage times here are shorter than release-4's (detailed route 1,265 s against 2,841 s) because
nothing else heavy ran beside this run.
