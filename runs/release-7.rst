release-7: release 1.1's run, all three designs from an empty build folder at one commit
=========================================================================================

A fresh clone of commit a36fa8a beside the working checkout, with its build folder a link to a
new empty folder under /var/cache. One command, the released designs at the default 8 threads
and the grade beside them on its own 4::

  make signoff SIGNOFF_ARGS=--release

It started at 23:14:37 UTC on 2026-12-27 and ended at 03:30:56 UTC on 2026-12-28: 4 h 16 min
19 s of wall time, exit 2 (make's code for a failed target), and its last line was "make
signoff: FAIL". During its first 40 minutes, trial-1g-4's second round and trial-1g-5 ran beside
it on 4 threads each, in build folders of their own; nothing else heavy ran after that. An
earlier start of the same command at commit 775ca76 was stopped after 34 minutes, in routing,
when trial-1g-4 showed a gate that the stage's rule made later; it is not a run of its own.

Time taken by each part (from the stage logs):

- Frozen flow, synthesis to the final database: synthesis 89 s, floorplan to placement 234 s, tree
  307 s, global route 369 s, detailed route 1,386 s, change stage 861 s and 790 s, finishing
  144 s. Its views, sign-off command (1,714 s) and scripts followed, beside the ECO stage.
- ECO stage: synthesis 94 s, change rounds 295 s and 246 s, detailed routes 1,753 s and 920 s,
  the slew rounds and threshold swaps, finishing 180 s; then the changed design's views,
  sign-off command (1,597 s) and scripts. The released designs' part ended with "make signoff:
  both released designs passed every step" at about 03:17.
- Grade, beside them on 4 threads: synthesis 94 s, floorplan to placement 236 s, tree 326 s,
  global route 821 s, detailed route 2,668 s, clock stage 1,967 s and 1,157 s, ECO rounds
  3,449 s (one DRT-1231 stop, cleared in the second attempt) and 1,531 s, finishing 169 s; then
  its views, sign-off command (2,466 s) and steps side by side. Stage times are longer than
  route-1g-2's on the same 4 threads because the released designs ran beside it.

Frozen design
-------------

Sign-off command with `--release` (1,714 s)::

  PASS  rebuilt      7 of 7 items passed, 12 s
  PASS  crossings    12 of 12 items passed, 225 s
  PASS  bench        16 of 16 items passed, 321 s
  PASS  coverage     3 of 3 items passed, 323 s
  PASS  slack        39 of 39 items passed, 607 s
  PASS  gatesim      24 of 24 items passed, 1216 s
  PASS  drc          3 of 3 items passed, 1299 s
  PASS  ir           2 of 2 items passed, 1387 s
  PASS  mutants      2 of 2 items passed, 1714 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit: 30 passed; not applicable: frozen, antenna, levels, faults

  scan_shift: final PASS in 450 s
  xcheck: rtl PASS in 1 s
  xcheck: netlist PASS in 58 s
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21507.9 ps
  CLOCK CHECK PASS
  VT SHARE PASS
  check_floorplan: all checks pass
  check_scan: PASS, 8507 scan flops in 16 chains
  LIBERTY CHECK PASS

The other checks passed as well (lock, design, size, structure, placement, grid, equiv, lvs,
macros, parasitics, electrical, corners, routing, power, rtl, exceptions, clocks, constrained,
sdc, goals). Setup +18.5 ps (`ahb_haddr[10]` to `u_ahb_regs.ahb_hrdata[23]$_DFF_P_/D`, func SS),
hold +5.2 ps (FF, `u_rx0_fifo.slot1_q[77]$_DFF_P_/QN` to `u_edge.lout_q[224]$_DFF_P_/D`),
124.49 mW, IR 2.64% (VDD) and 2.45% (VSS), 42,435 synthesized and 50,050 placed cells:
release-6's figures.

The frozen design stays as released
-----------------------------------

- Synthesized netlist: `build/rancagua_bit/synth.v` of this run has SHA-256 8be143a7…0f56b9f
  (6,090,481 bytes). A clone of release-6's commit 44f64ce with an empty build folder ran
  `make synth` in the same session and wrote the same file byte for byte.
- SDC of both modes as OpenSTA writes them back on the final database (`views/rancagua_bit_func.sdc`
  and `views/rancagua_bit_shift.sdc`): the checksums of release-6 in `doc/release.rst`
  (b8c2cb88…, c3fc5737…).
- Views: the netlists, LEF and six Liberty files have release-6's checksums, and the LEF and
  Liberty files equal the committed ones; the GDS and SPEF files have release-6's sizes and
  differ in checksum (see `doc/release.rst`).

Changed design
--------------

The ECO stage from its synthesis to its final database, then the changed design's views,
sign-off command with `--release` (1,597 s) and scripts::

  PASS  rebuilt      7 of 7 items passed, 6 s
  PASS  crossings    14 of 14 items passed, 247 s
  PASS  bench        16 of 16 items passed, 301 s
  PASS  coverage     3 of 3 items passed, 306 s
  PASS  frozen       7 of 7 items passed, 326 s
  PASS  slack        39 of 39 items passed, 426 s
  PASS  ir           2 of 2 items passed, 970 s
  PASS  gatesim      24 of 24 items passed, 1150 s
  PASS  drc          3 of 3 items passed, 1212 s
  PASS  equiv        6 of 6 items passed, 1281 s
  PASS  mutants      2 of 2 items passed, 1597 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit-eco: 31 passed; not applicable: antenna, levels, faults

  scan_shift: final PASS in 417 s
  xcheck: eco_rtl PASS in 1 s
  xcheck: eco_netlist PASS in 31 s
  CLOCK CHECK PASS
  VT SHARE PASS
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21505.8 ps
  check_floorplan: all checks pass
  check_scan: PASS, 8645 scan flops in 16 chains
  LIBERTY CHECK PASS
  make signoff: every step passed in build/signoff_steps_eco

Setup +36.3 ps (`ahb_haddr[4]` to `u_ahb_regs.ahb_hrdata[29]$_DFF_P_/D`, func SS), hold +5.3 ps
(FF, `u_read_path.u_read_engine.queue_base_q[1][173]$_DFFE_PP_/QN` to
`u_read_path.u_rob.rdata_word[114]$_DFF_P_/SI`), 124.89 mW, IR 2.64% and 2.45%: release-6's
figures. Its netlists, LEF and both SDC files have release-6's checksums, its LEF and Liberty
files equal the committed ones in `views/eco/`, and its GDS and SPEF files have release-6's
sizes and differ in checksum.


1 GHz grade
-----------

Its placement, tree, global-route and routed databases equal route-1g-1's in their DEF files,
and its clock stage's databases trial-1g-5's (`5_2_clock2.def` byte for byte), so the clock
stage did what trial-1g-5 records. Sign-off command with `--release` (2,466 s)::

  FAIL  rebuilt      0 of 7 items passed, 12 s
  PASS  crossings    14 of 14 items passed, 370 s
  PASS  bench        16 of 16 items passed, 860 s
  PASS  slack        39 of 39 items passed, 988 s
  PASS  ir           2 of 2 items passed, 1099 s
  PASS  gatesim      24 of 24 items passed, 1947 s
  PASS  drc          3 of 3 items passed, 1972 s
  PASS  mutants      2 of 2 items passed, 2466 s
  PASS  record       20 of 20 items passed, 0 s
  ERROR coverage     run test=reset_sweep,seed=9 of rbit_tb does not pass: BENCH FAIL: 1 errors,
                     after: ERROR at 2588.542 ns: STATUS bit 6 is 0 on the status lane at
                     2572.442 ns, the model has 1
  SIGNOFF FAIL rancagua_bit_1g (not signed off): 28 passed; failed: coverage, rebuilt; not applicable: frozen, antenna, levels, faults

Every project step passed::

  scan_shift: final PASS in 411 s
  xcheck: grade_rtl PASS in 3 s
  xcheck: grade_netlist PASS in 55 s
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21533.8 ps
  clock_check: SS func fabric_clk insertion 303.9 to 344.6 ps, skew 40.7 ps, 3703 flops (mean 328.2 ps), 15 macro pins (312.7 to 344.6 ps)
  clock_check: SS func fabric_clk port registers 2944, mean 328.3 ps, spread 24.0 ps, 24.0 ps at most from the mean of all flops
  clock_check: SS func bus_clk insertion 285.1 to 328.7 ps, skew 43.6 ps, 5266 flops (mean 311.3 ps), 21 macro pins (295.8 to 320.1 ps)
  clock_check: FF func bus_clk output hold slack against the outside clock +7.1 ps (m_axi_wdata[47])
  CLOCK CHECK PASS
  vt_share: pass SLVT 5.2% of cells, at most 35.0%
  vt_share: pass 8969 flops and latches, LVT 100.00%
  check_scan: PASS, 8645 scan flops in 16 chains
  check_pins: PASS 1736 pin shapes of 1673 ports of build/rancagua_bit_1g/final.odb equal views/rancagua_bit.lef, die 286.200 x 71.550 um
  check_floorplan: all checks pass
  LIBERTY CHECK PASS
  latency-limit: PASS at both bus periods

Figures: setup +62.4 ps at SS (`u_read_path.u_read_engine.occupancy_q[1][3]$_DFFE_PP_/QN` to
`u_read_path.u_read_engine.u_burst_skid_gate.u_icg/ENA`) and +342.3 ps at FF; hold +12.0 ps at
SS (`ahb_haddr[7]` to `u_ahb_regs.read_index_q[5]$_DFF_P_/D`) and +6.0 ps at FF (`fabric_in[12]`
to `u_edge.in_pin_q[12]$_DFF_P_/D`); IR 2.44% (VDD) and 2.30% (VSS) against 2.7%; 134.86 mW on
the workload; 50,875 placed and 42,994 synthesized cells; SLVT 5.2%, every flop LVT; mutants 29
of 30 and 19 of 20; fabric insertion at most 344.6 ps at SS, 261.7 ps at TT and 214.6 ps at FF.
The record check passed against route-1g-2's row in `runs/signoff.csv`.

The two failures:

- coverage: the locked bench's model of STATUS.DRAIN, as in route-1g-1 and route-1g-2 (the row
  in `signoff/pending`). With `--release` a pending row is a failure.
- rebuilt: the committed `views/1g` were route-1g-2's, and this layout's clock tree differs, so
  the LEF and all six Liberty files differ (294 to 376 entries each, such as the fabric clock
  pin's capacitance, 9.7902 against 9.6376 fF at FF). After the run, the LEF and Liberty files
  were written again from this run's final database with `VIEWS_RUN=release-7` and committed
  in `views/1g`; they differ from the run's own only in the header line that names the run, and
  `signoff run signoff/rancagua_bit_1g.toml --only rebuilt` then passed 7 of 7 on this build.
  The files in the run's `views_1g` name route-1g-2 in that line, the value at a36fa8a.

`runs/release-7-1g.png` is the grade's routed layout after its ECO rounds, before fill
(`5_3_eco.png`, written by `flow/layout_image.py`).

The grade is therefore not signed off in release 1.1; `make signoff` exits with "make signoff:
FAIL" on the grade's sign-off command alone, and the released designs' release ran in full.

