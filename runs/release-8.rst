release-8: release 1.2's run, all three designs from an empty build folder at one commit
=========================================================================================

A fresh clone of commit 2e3205c beside the working checkout, with its build folder a link to a
new empty folder under /var/cache. One command, the released designs at the default 8 threads
and the grade beside them on its own 4::

  make signoff SIGNOFF_ARGS=--release

It started at 14:29:01 UTC on 2026-12-28 and ended at 18:18:29 UTC: 3 h 49 min 28 s of wall
time, exit 0, and its last line was "make signoff: all three designs passed every step". Nothing
else heavy ran beside it. A first start of the same command two minutes earlier, in a clone of
the fix's commit 23906d6 that an earlier session had left, was stopped during synthesis and
replaced by this one from a fresh clone of the checkout's head (2e3205c adds only run records and
documents to 23906d6); it is not a run of its own.

Time taken by each part (from the stage logs):

- Frozen flow: synthesis 69 s, floorplan to placement 186 s, tree 305 s, global route 411 s,
  detailed route 1,601 s, change stage 904 s and 853 s, finishing 110 s; then its views,
  sign-off command (1,644 s) and scripts, beside the ECO stage.
- ECO stage: synthesis 75 s, change rounds 217 s and 310 s, detailed routes 1,736 s and 787 s,
  the slew rounds and threshold swaps, finishing 130 s; then the changed design's views,
  sign-off command (1,533 s) and scripts. The released designs' part ended with "make signoff:
  both released designs passed every step" at about 18:14.
- Grade, beside them on 4 threads: synthesis 68 s, floorplan to placement 187 s, tree 326 s,
  global route 859 s, detailed route 2,921 s, clock stage 1,726 s and 1,231 s, ECO rounds
  2,409 s (one DRT-1231 stop on `net10317`, cleared in the second attempt, as in release-7) and
  1,196 s, finishing 127 s; then its views, sign-off command (2,309 s) and steps side by side.

Frozen design
-------------

Sign-off command with `--release` (1,644 s)::

  PASS  rebuilt      7 of 7 items passed, 10 s
  PASS  coverage     3 of 3 items passed, 193 s
  PASS  crossings    12 of 12 items passed, 209 s
  PASS  slack        39 of 39 items passed, 413 s
  PASS  bench        16 of 16 items passed, 485 s
  PASS  ir           2 of 2 items passed, 1162 s
  PASS  drc          3 of 3 items passed, 1232 s
  PASS  gatesim      24 of 24 items passed, 1238 s
  PASS  mutants      2 of 2 items passed, 1644 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit: 30 passed; not applicable: frozen, antenna, levels, faults

  scan_shift: final PASS in 457 s
  xcheck: rtl PASS in 2 s
  xcheck: netlist PASS in 46 s
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21507.9 ps
  CLOCK CHECK PASS
  VT SHARE PASS (SLVT 5.5%)
  check_floorplan: all checks pass
  check_scan: PASS, 8507 scan flops in 16 chains
  LIBERTY CHECK PASS
  reset_sweep: PASS frozen, every sweep run passed and every named run failed on both broken inputs

The other checks passed as well (lock, design, size, structure, placement, grid, equiv, lvs,
macros, parasitics, electrical, corners, routing, power, rtl, exceptions, clocks, constrained,
sdc, goals). Setup +18.5 ps (`ahb_haddr[10]` to `u_ahb_regs.ahb_hrdata[23]$_DFF_P_/D`, func SS),
hold +5.2 ps (FF), 124.49 mW, IR 2.64% (VDD), 42,435 synthesized and 50,050 placed cells,
lines and branches 100%, mutants 29 of 30 and 19 of 20: release-7's figures.

Changed design
--------------

The ECO stage from its synthesis to its final database, then the changed design's views,
sign-off command with `--release` (1,533 s) and scripts::

  PASS  rebuilt      7 of 7 items passed, 11 s
  PASS  frozen       7 of 7 items passed, 344 s
  PASS  crossings    14 of 14 items passed, 425 s
  PASS  coverage     3 of 3 items passed, 443 s
  PASS  bench        16 of 16 items passed, 450 s
  PASS  slack        39 of 39 items passed, 495 s
  PASS  ir           2 of 2 items passed, 990 s
  PASS  gatesim      24 of 24 items passed, 1151 s
  PASS  drc          3 of 3 items passed, 1153 s
  PASS  equiv        6 of 6 items passed, 1276 s
  PASS  mutants      2 of 2 items passed, 1533 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit-eco: 31 passed; not applicable: antenna, levels, faults

  scan_shift: final PASS in 484 s
  xcheck: eco_rtl PASS in 2 s
  xcheck: eco_netlist PASS in 66 s
  CLOCK CHECK PASS
  VT SHARE PASS (SLVT 5.5%)
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21505.8 ps
  check_floorplan: all checks pass
  check_scan: PASS, 8645 scan flops in 16 chains
  LIBERTY CHECK PASS
  reset_sweep: PASS eco, every sweep run passed and every named run failed on both broken inputs
  make signoff: every step passed in build/signoff_steps_eco

Setup +36.3 ps (`ahb_haddr[4]` to `u_ahb_regs.ahb_hrdata[29]$_DFF_P_/D`, func SS), hold +5.3 ps
(FF), 124.89 mW, IR 2.64%, lines and branches 100%, mutants 29 of 30 and 19 of 20: release-7's
figures.

The released designs stay as released
-------------------------------------

- Synthesized netlist: `build/rancagua_bit/synth.v` of this run has SHA-256 8be143a7…0f56b9f,
  the value that release-7 recorded for release 1.1 and release-6's commit.
- `make release-compare RELEASE="Release 1.1"` (`scripts/release/compare_views.py`, which reads
  release 1.1's table in `doc/release.rst`) on this run's build: "PASS, 0 misses". The netlists, the LEF, the
  six Liberty files and both SDC files of each released design have release 1.1's checksums;
  the GDS and SPEF files have its sizes and differ in checksum through their date fields. The
  script was seen to fail on a copy of the frozen views with one space added to the FF Liberty
  file (`make release-compare-bad`: "FAIL, 1 misses", then "release-compare-bad: PASS, the
  changed Liberty file was seen"). Against release 1.2's table, which is written from this
  build, the target passes as well.

1 GHz grade
-----------

Sign-off command with `--release` (2,309 s)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  rebuilt      7 of 7 items passed, 14 s
  PASS  size         2 of 2 items passed, 94 s
  PASS  structure    7 of 7 items passed, 100 s
  PASS  placement    4 of 4 items passed, 203 s
  PASS  lvs          7 of 7 items passed, 309 s
  PASS  grid         7 of 7 items passed, 404 s
  PASS  equiv        6 of 6 items passed, 495 s
  PASS  crossings    14 of 14 items passed, 849 s
  PASS  parasitics   3 of 3 items passed, 954 s
  PASS  electrical   13 of 13 items passed, 954 s
  PASS  slack        39 of 39 items passed, 955 s
  PASS  corners      11 of 11 items passed, 955 s
  PASS  coverage     3 of 3 items passed, 982 s
  PASS  routing      6 of 6 items passed, 1085 s
  PASS  macros       15 of 15 items passed, 1126 s
  PASS  bench        16 of 16 items passed, 1177 s
  PASS  power        4 of 4 items passed, 1271 s
  PASS  ir           2 of 2 items passed, 1420 s
  PASS  drc          3 of 3 items passed, 1741 s
  PASS  gatesim      24 of 24 items passed, 1766 s
  PASS  clocks       16 of 16 items passed, 1982 s
  PASS  exceptions   3 of 3 items passed, 1986 s
  PASS  constrained  19 of 19 items passed, 1986 s
  PASS  sdc          23 of 23 items passed, 1988 s
  PASS  rtl          6 of 6 items passed, 2104 s
  PASS  mutants      2 of 2 items passed, 2309 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit_1g: 30 passed; not applicable: frozen, antenna, levels, faults

Every project step passed::

  scan_shift: final PASS in 486 s
  xcheck: grade_rtl PASS in 2 s
  xcheck: grade_netlist PASS in 68 s
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21532.3 ps
  CLOCK CHECK PASS
  vt_share: pass SLVT 5.2% of cells, at most 35.0%
  vt_share: pass 8969 flops and latches, LVT 100.00%
  check_pins: PASS 1736 pin shapes of 1673 ports of build/rancagua_bit_1g/final.odb equal views/rancagua_bit.lef, die 286.200 x 71.550 um
  check_floorplan: all checks pass
  check_scan: PASS, 8645 scan flops in 16 chains
  LIBERTY CHECK PASS
  bus_eco: PASS, read rate 100%, write rate 100%, 64 reads outstanding
  reset_sweep: PASS grade, every sweep run passed and every named run failed on both broken inputs
  make signoff: every step passed in build/signoff_steps_1g

The grade against route-1g-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

route-1g-3 ran the grade's flow of commit 2f6e628 from release-7's routed grade database; its
sign-off ran at 4e5a815 without `--release`, with the bench model's DRAIN fault. This run built
the grade from nothing. The bus clock's rows are `make groups GRADE=1g` on this run's final
database with the SS parasitics of its views, as in route-1g-3.

====================================== ========================================== ==========================================
Figure                                 route-1g-3                                 release-8
====================================== ========================================== ==========================================
verdict                                SIGNOFF OPEN, coverage open                SIGNOFF PASS with --release, 30 checks
setup, SS (sign-off)                   +69.0 ps, `ahb_haddr[4]` to                +69.0 ps (68.965), the same path
                                       `u_ahb_regs.ahb_hrdata[5]$_DFF_P_/D`
bus_clk worst, SS (groups)             +89.3 ps, the skid gate's enable           +89.3 ps, the same endpoint; +92.7 and
                                                                                  +94.6 ps next, as there
setup, FF                              +342.0 ps                                  +342.0 ps (342.001)
hold, SS                               +10.3 ps                                   +10.3 ps (10.292), `ahb_haddr[7]` to
                                                                                  `u_ahb_regs.read_index_q[5]$_DFF_P_/D`
hold, FF                               +5.9 ps, into `burst_skid_q[40]`           +5.9 ps (5.917), the same path
fabric_clk insertion, SS / TT / FF     344.2 / 261.5 / 214.4 ps                   344.2 / 261.5 / 214.4 ps
bus_clk insertion, SS                  335.8 ps                                   335.8 ps
fabric port registers, SS              mean 327.7, spread 23.9 ps                 mean 327.7, spread 23.9 ps
output hold against 350 ps, FF         +7.3 ps, `m_axi_wdata[47]`                 +7.3 ps, `m_axi_wdata[47]`
IR drop, VDD / VSS                     2.44% / 2.30%                              2.44% / 2.30% (2.4407 / 2.2993)
power on the workload, TT              134.9 mW                                   134.86 mW (134.861)
placed / synthesized cells             50,874 / 42,994                            50,874 / 42,994
SLVT share                             5.2%, every flop LVT                       5.2%, every flop LVT
coverage, lines / branches             failed (the model's DRAIN fault)           100% / 100%
mutants                                29 of 30, 19 of 20                         29 of 30, 19 of 20
====================================== ========================================== ==========================================

There is no difference to explain: the run from nothing repeats route-1g-3 in every figure
above, and the rebuilt check passed 7 of 7 on the committed `views/1g` of route-1g-3. The
run's LEF and six Liberty files equal those committed files byte for byte, header lines
included (they name route-1g-3, the committed default of `VIEWS_RUN` for the grade). The
route-1g-3 databases are not on this machine, so the layouts were not compared file by file;
the equal abstract and timing models, figures and worst paths are what this record rests on. The
grade's own views all differ from release 1.1's (its clock stage changed in route-1g-3); release
1.2's table in `doc/release.rst` lists them.

Reset sweep
-----------

`make signoff` ran the sweep as a step of each design (records in `build/reset_sweep/*/record.txt`):

====================== ============ ========================= =============================
Bench                  Sweep runs   Sticking DRAIN (named)    Model of 3967c23 (named)
====================== ============ ========================= =============================
frozen, 1.176 ns       60 of 60     2 of 2 failed             2 of 2 failed
changed, 1.176 ns      60 of 60     2 of 2 failed             2 of 2 failed
grade, 1.0 ns          60 of 60     3 of 3 failed             3 of 3 failed
====================== ============ ========================= =============================

180 runs passed and none failed; every named run failed on both broken inputs with the expected
STATUS bit 6 message. On the sticking DRAIN the RTL shows 1 where the model has 0 (frozen plain
seed 12 at 2724.996 ns, grade coverage seed 9 at 2588.542 ns); on the model of 3967c23 the model
holds 1 where the RTL shows 0 (frozen plain seed 12 at 10920.996 ns, grade plain seed 17 at
8345.586 ns). The times that reset-sweep-1 quotes (10920.996 and 2588.542 ns) recur.

Record
------

After the release, each design's recorded checks ran with `--record` on this run's build, each
in a clone of 2e3205c of its own (with its `build` link to this run's build folder), so that the
three runs wrote separate copies of `runs/signoff.csv`::

  signoff run signoff/NAME.toml -D build=BUILD --record -j 4 --out OUT \
    --only bench,design,size,placement,routing,slack,power,exceptions,constrained,record

Each ended "SIGNOFF PARTIAL" (as `--only` gives) with its nine checks passing and "N/A record:
18 figures were written to runs/signoff.csv, not compared" (frozen 18:14 to 18:27 UTC, changed
and grade 18:24 to 18:38). All three files equal the committed `runs/signoff.csv` byte for byte,
so the record of all three designs is renewed with no change; the grade's rows, first written by
route-1g-3, now stand for release-8 as well. A first start of the changed design's and the
grade's runs in clones without the `build` link stopped on the design's RTL and bench files,
which their design files name under `build/eco`, and was ended; it wrote no file that was kept.

`runs/release-8-1g.png` is the grade's routed layout after its ECO rounds, before fill
(`5_3_eco.png`, written by `flow/layout_image.py`).
