release-5: the changed design with --release on eco-12's layout
===============================================================

A fresh clone at commit dbd59c8 inside the project's folder, with its build folder a link to
eco-12's (`runs/eco-12.rst`): eco-11's routed change, built in release-2's clone from an empty
build folder, with eco-12's threshold swaps. The clone's patched RTL and bench copies were
written again from the committed patches before the run. `make signoff-eco
SIGNOFF_ARGS=--release SIGNOFF_THREADS=7`, from 06:57 to 07:41, beside release-4's ECO stage::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 18 s
  PASS  frozen       7 of 7 items passed, 417 s
  PASS  electrical   13 of 13 items passed, 433 s
  PASS  slack        39 of 39 items passed, 453 s
  PASS  bench        16 of 16 items passed, 489 s
  PASS  crossings    14 of 14 items passed, 509 s
  PASS  gatesim      24 of 24 items passed, 1699 s
  PASS  drc          3 of 3 items passed, 1853 s
  PASS  equiv        6 of 6 items passed, 1931 s
  PASS  mutants      2 of 2 items passed, 2258 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit-eco: 31 passed; not applicable: antenna, levels, faults

  scan_shift: final PASS in 358 s
  xcheck: eco_rtl PASS in 3 s
  xcheck: eco_netlist PASS in 57 s
  CLOCK CHECK PASS
  VT SHARE PASS
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21505.8 ps
  check_floorplan: all checks pass
  check_scan: PASS, 8645 scan flops in 16 chains
  LIBERTY CHECK PASS
  make signoff: every step passed in build/signoff_steps_eco

The other checks passed as well (design, size, structure, placement, grid, parasitics,
corners, coverage, lvs, routing, macros, power, ir, sdc, rtl, clocks, exceptions, constrained,
goals). The figures equal eco-12's record: setup +36.3 ps (`ahb_haddr[4]` to
`u_ahb_regs.ahb_hrdata[29]$_DFF_P_/D`, func SS), hold +5.3 ps (FF), 124.89 mW. The views that
the run rebuilt equal the committed ones in `views/eco/` byte for byte (LEF and all six Liberty
files).

What this run is not: a run from an empty build folder. The changed design's database here
comes from eco-11's stage in release-2's clone, whose build folder started empty, and from
eco-12's swaps on a copy of it.
