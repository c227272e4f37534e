release-3: both designs with --release
======================================

In release-2's fresh clone inside the project's folder. Its build folder started empty for
release-2, which built the frozen design from synthesis to GDS at 9a6dba8; the ECO's folders were
deleted before eco-11 (`runs/eco-11.rst`) ran the whole ECO stage there. The frozen flow's
stages were kept by their content stamps throughout ("inputs unchanged, final.odb kept").

Frozen design (`make signoff-frozen FLOW_THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_ARGS=--release` at
commit cbbb938, beside eco-11's record run)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 9 s
  PASS  electrical   13 of 13 items passed, 519 s
  PASS  slack        39 of 39 items passed, 526 s
  PASS  gatesim      24 of 24 items passed, 1468 s
  PASS  drc          3 of 3 items passed, 1550 s
  PASS  ir           2 of 2 items passed, 1693 s
  PASS  mutants      2 of 2 items passed, 2014 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit: 30 passed; not applicable: frozen, antenna, levels, faults

  scan_shift: final PASS in 299 s
  xcheck: rtl PASS in 3 s
  xcheck: netlist PASS in 40 s
  CLOCK CHECK PASS
  VT SHARE PASS
  check_floorplan: all checks pass
  check_scan: PASS, 8507 scan flops in 16 chains
  LIBERTY CHECK PASS
  make signoff: every step passed in build/signoff_steps

The other checks passed as well (design, size, structure, placement, crossings, equiv, bench,
coverage, grid, parasitics, corners, lvs, routing, macros, power, clocks, exceptions,
constrained, sdc, rtl, goals). The figures equal release-2's and the record's.

A first attempt, `make signoff SIGNOFF_ARGS="--release --record"` at 53c814e, stopped at both
sign-off commands with `SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own`; every project script of that attempt passed on both designs.

Changed design (`make signoff-eco FLOW_THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_ARGS=--release` at
commit 95f8655, on eco-11's database and views, beside a CI run)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 12 s
  PASS  frozen       7 of 7 items passed, 456 s
  PASS  electrical   13 of 13 items passed, 436 s
  PASS  slack        39 of 39 items passed, 445 s
  PASS  equiv        6 of 6 items passed, 1407 s
  PASS  mutants      2 of 2 items passed, 1638 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit-eco: 31 passed; not applicable: antenna, levels, faults

  scan_shift: final PASS in 385 s
  CLOCK CHECK PASS
  VT SHARE PASS
  check_floorplan: all checks pass
  check_scan: PASS, 8645 scan flops in 16 chains
  LIBERTY CHECK PASS
  make signoff: every step passed in build/signoff_steps_eco

The other checks passed as well (design, size, structure, placement, coverage, crossings, grid,
bench, parasitics, corners, lvs, macros, power, routing, gatesim, drc, ir, exceptions,
constrained, clocks, sdc, rtl, goals). The figures equal eco-11's record: setup +4.7 ps, hold
+5.3 ps, 124.89 mW.

Not run in this clone: the four-state simulations of the changed design's RTL and netlist
(`make signoff-eco` has no such step), and `make signoff` as one command for both designs,
which is the two runs above side by side.
