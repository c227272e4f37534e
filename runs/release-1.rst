release-1: the frozen design's release run
==========================================

A fresh clone of the project, with build/ a link to an empty folder, ran the frozen design's
flow from synthesis to GDS at commit ca2ca38 (`make finish FLOW_THREADS=8`, 8,555 s of stage time). Its
placement, tree, routed and final DEF files equal route-8's line for line (dates aside), and its
views equal the committed ones (rebuilt, 7 of 7). The clone was then brought to commit e08b833,
whose changes touch only the late change's files, the Makefile's sign-off targets and the
documents, so every frozen stage was kept by its content stamp, and
`make signoff-frozen FLOW_THREADS=8 SIGNOFF_ARGS=--release` built the views and ran the sign-off
command with `--release` and the project's scripts, side by side.

The clone stood outside the project's folder, so the lock check had nothing to compare (N/A);
CI compares the lock on every landing. The changed design was not part of this run: its ECO had
not passed sign-off when the run started (see eco-7).

Sign-off command (`--release`), as printed:

::

  N/A   lock         (nothing to compare: the clone stood outside the project's folder)
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 7 s
  PASS  rebuilt      7 of 7 items passed, 14 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 107 s
  PASS  structure    7 of 7 items passed, 118 s
  PASS  grid         7 of 7 items passed, 159 s
  PASS  placement    4 of 4 items passed, 234 s
  PASS  coverage     3 of 3 items passed, 248 s
  PASS  equiv        6 of 6 items passed, 289 s
  PASS  crossings    12 of 12 items passed, 455 s
  PASS  bench        16 of 16 items passed, 473 s
  PASS  parasitics   3 of 3 items passed, 524 s
  PASS  electrical   13 of 13 items passed, 525 s
  PASS  corners      11 of 11 items passed, 528 s
  PASS  slack        39 of 39 items passed, 529 s
  PASS  lvs          7 of 7 items passed, 563 s
  PASS  routing      6 of 6 items passed, 1036 s
  PASS  power        4 of 4 items passed, 1212 s
  PASS  macros       15 of 15 items passed, 1354 s
  PASS  gatesim      24 of 24 items passed, 1501 s
  PASS  ir           2 of 2 items passed, 1574 s
  PASS  drc          3 of 3 items passed, 1752 s
  PASS  rtl          6 of 6 items passed, 2007 s
  PASS  exceptions   3 of 3 items passed, 2100 s
  PASS  constrained  19 of 19 items passed, 2101 s
  PASS  clocks       16 of 16 items passed, 2101 s
  PASS  sdc          23 of 23 items passed, 2104 s
  PASS  mutants      2 of 2 items passed, 2122 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Project scripts on the same database, all passed:

::

  scan_shift: final PASS in 382 s
  xcheck: rtl PASS in 2 s
  xcheck: netlist PASS in 63 s
  CLOCK CHECK PASS
  vt_share: pass SLVT 5.5% of cells, at most 35.0%
  check_floorplan: all checks pass
  check_scan: PASS, 8507 scan flops in 16 chains
  LIBERTY CHECK PASS

Figures: setup +18.5 ps, hold +5.2 ps, power 124.49 mW, IR drop 2.64%, clock slew 58.8 ps,
skew 49.5 ps, latency 323.5 ps, port skew 24.4 ps, 42,435 synthesized cells, cell area
7,290.1 um2, no DRC marker in the judged rules. They equal signoff-6's, as the layout does.
