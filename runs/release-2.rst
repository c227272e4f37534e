release-2: the frozen design's release run inside the project's folder
=========================================================================

A fresh clone of the project in a folder beside the working checkout (so that the sign-off
command's lock check had the locked limits to compare), with its build folder a link to an
empty folder:

- `make finish FLOW_THREADS=8` at commit 9a6dba8: the frozen flow from synthesis to GDS. Its
  placement, tree, routed and final DEF files equal route-8's (the release-1 build folder's)
  byte for byte.
- The clone was brought to commit 6910bbf, whose changes touch only the late change's scripts,
  the ECO configuration and documents, so every frozen stage was kept by its content stamp.
- `make signoff-frozen FLOW_THREADS=8 SIGNOFF_ARGS=--release` at 6910bbf: the frozen design's
  views, the sign-off command with `--release`, and the project's scripts.

Sign-off command::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  rebuilt      7 of 7 items passed, 25 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 136 s
  PASS  structure    7 of 7 items passed, 145 s
  PASS  placement    4 of 4 items passed, 232 s
  PASS  grid         7 of 7 items passed, 415 s
  PASS  equiv        6 of 6 items passed, 470 s
  PASS  bench        16 of 16 items passed, 472 s
  PASS  crossings    12 of 12 items passed, 551 s
  PASS  lvs          7 of 7 items passed, 606 s
  PASS  parasitics   3 of 3 items passed, 663 s
  PASS  electrical   13 of 13 items passed, 663 s
  PASS  corners      11 of 11 items passed, 667 s
  PASS  slack        39 of 39 items passed, 668 s
  PASS  coverage     3 of 3 items passed, 688 s
  PASS  power        4 of 4 items passed, 1098 s
  PASS  routing      6 of 6 items passed, 1156 s
  PASS  macros       15 of 15 items passed, 1204 s
  PASS  ir           2 of 2 items passed, 1351 s
  PASS  gatesim      24 of 24 items passed, 1352 s
  PASS  drc          3 of 3 items passed, 1557 s
  PASS  clocks       16 of 16 items passed, 1692 s
  PASS  constrained  19 of 19 items passed, 1692 s
  PASS  exceptions   3 of 3 items passed, 1692 s
  PASS  sdc          23 of 23 items passed, 1696 s
  PASS  rtl          6 of 6 items passed, 1782 s
  PASS  mutants      2 of 2 items passed, 1908 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit: 30 passed; not applicable: frozen, antenna, levels, faults

Figures: setup +18.5 ps, hold +5.2 ps (FF), power 124.49 mW, cell area 7,290.1 um2, the same
as signoff-6 and release-1. This time the lock check compared the project with the locked
limits and passed (release-1: N/A, clone outside the project's folder). The record check
compared the run with the frozen row of runs/signoff.csv and passed.

Project scripts on the same database, every one passing:

- scan shift through all 16 chains (424 s); four-state simulation of the RTL and of the final
  netlist; SLVT share; the floorplan check; the chain check (8,507 scan flops in 16 chains);
  the timing-model check (SS, TT and FF).
- clock script: at SS bus_clk 276.7 to 326.3 ps and fabric_clk 309.0 to 348.0 ps of insertion,
  port registers within 22.7 ps and 23.7 ps of their means; CLOCK CHECK PASS.

The views that this run built equal release-1's byte for byte, except that the GDS differs in
990 bytes, all inside the date fields of its library and structure headers (BGNLIB, BGNSTR), and
the SPEF files in their `*DATE` line; the LEF and Liberty files equal the committed ones
(rebuilt, 7 of 7).
