release-10: the repair from an empty build folder at one commit, on a slower machine
===================================================================================

A fresh clone of commit 59a3b07 beside the working checkout, with its build folder a link to a
new empty folder under /var/cache, on a new machine (15 cores of an Intel Xeon at 2.0 GHz,
47 GB). One command, the released designs at the default 8 threads and the grade beside them on
its own 4::

  make signoff SIGNOFF_ARGS=--release

It started at 14:22:15 UTC on 2026-12-30. An earlier start of the same command, release-9, in a
fresh clone of 6827d59 on the machine before this one, was ended before the
changed design and the grade had finished; its build folder was not kept, and it is not a run
of record.

The grade's part stopped
------------------------

Every stage took longer here than in release-8 (`runs/release-8.rst`, 3 h 49 min for the whole
command). The stage logs of this run against release-8's:

============================ ============ ============
Stage                        release-8    release-10
============================ ============ ============
frozen global route          411 s        997 s
frozen detailed route        1,601 s      2,861 s
frozen change rounds         904, 853 s   1,783, 1,480 s
grade global route           859 s        1,201 s
grade detailed route         2,921 s      over 3,477 s (stopped)
============================ ============ ============

The frozen flow also runs its two last clock guards since release-8 (late pads 751 s, leaf
routes 1,154 s). The grade's part was the longest of release-8's 3 h 49 min; scaled by the ratios above
(1.4 to 2.4) it would have taken 5 to 9 hours, past the time that this run had, and it slowed
the released designs that share the machine. It was ended with SIGTERM at 15:59:07 UTC in its
detailed route (status 143 in `build/signoff_steps_1g/grade.status`), and the command went on
with the released designs alone. The grade was not built from nothing in this run; its sign-off
stands on repair-2 and repair-3.

Frozen design
-------------

The flow from synthesis to GDS, from the stage logs: synthesis 123 s, floorplan to placement
337 s, tree 665 s, global route 997 s, detailed route 2,861 s, change rounds 1,783 s and
1,480 s, extraction 37 s, threshold swaps 110 s, late pads 751 s, leaf routes 1,154 s, finishing
236 s: the final database at about 17:12 UTC, 2 h 50 min after the start.

The build equals repair-1's layout in what the views show: the LEF abstract and the Liberty
timing models that this run wrote from its final database are byte for byte the committed ones
in `views/` (written from repair-1's final database and repair-3's model scripts), and the late
pad stage took out the same balance pad, `clkpad_7320`.

The frozen design's views, then its sign-off command with `--release` (2,224 s, ended at
about 18:17 UTC) and its scripts side by side::

  PASS  rebuilt      7 of 7 items passed, 24 s
  PASS  crossings    12 of 12 items passed, 611 s
  PASS  slack        39 of 39 items passed, 787 s
  PASS  bench        16 of 16 items passed, 1092 s
  PASS  coverage     3 of 3 items passed, 1092 s
  PASS  ir           2 of 2 items passed, 1735 s
  PASS  drc          3 of 3 items passed, 1752 s
  PASS  gatesim      24 of 24 items passed, 1754 s
  PASS  mutants      2 of 2 items passed, 2224 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS rancagua_bit: 30 passed; not applicable: frozen, antenna, levels, faults

  scan_shift: final PASS in 556 s
  xcheck: rtl PASS in 6 s
  xcheck: netlist PASS in 111 s
  pointer_settle: PASS 118 of 118 pointer bits, worst margin 21517.7 ps
  CLOCK CHECK PASS
  VT SHARE PASS
  check_floorplan: all checks pass
  check_scan: PASS, 8515 scan flops in 16 chains, 86 spare flops on none
  LIBERTY CHECK PASS
  reset_sweep: PASS frozen, every sweep run passed and every named run failed on both broken inputs
  power-up: PASS, +test=power_up +seed=15 on rtl/
  power-up-bad: PASS, the bench fails on a BRST_ACK cleared in an edge reset
  make signoff: every step passed in build/signoff_steps

The other checks passed as well (lock, design, size, structure, placement, grid, equiv, lvs,
macros, parasitics, electrical, corners, routing, power, rtl, exceptions, clocks, constrained,
sdc, goals); `check_pins` passed on the final database and on the LEF against release 1.2's pins
(1,736 pin shapes of 1,673 ports). The figures are repair-1's: setup +28.6 ps (0.028579 ns),
hold +6.0 ps (0.005956 ns), 124.53 mW, IR 2.64% (18.5 mV), 42,099 synthesized and 50,664 placed
cells, 7,373.1 um2 of cells, SLVT 5.6% with every flop and clock cell LVT, fabric_clk insertion
346.5 ps and its port registers 24.1 ps about their mean at SS (bus_clk 340.0 and 22.4 ps), the
reset sweep 60 of 60, lines and branches 100%, mutants 29 of 30 and 19 of 20.

Changed design
--------------

The ECO stage started on the frozen final database beside the frozen design's sign-off, on 8
threads. From its log::

  cone_diff: 142 registers added, 0 removed, 288 endpoints changed, 643 cells copied, 216 frozen nets reused, 578 of 614 candidate pairs proved equal
  patch: 786 cells added, 48 swept, 0 new scan nets
  change: round 1, 1317 nets routed again
  eco_route: attempt 1 stopped on u_read_path.u_rob.rdata_word\[13\]$_DFF_P_/SI, net _05529_ is routed again
  eco_route: detailed route passed in attempt 2, 1 untouched nets routed again
  clock_latency: 192 clock pins above 347 ps at SS before the guard

Synthesis took 169 s, the change 338 s and the first round's detailed route 4,240 s (release-8:
1,736 s with one attempt). The second round's late-clock guard was running at 18:45 UTC, with
the second round's route, the slew rounds, the threshold swaps, the two last clock guards,
finishing, the views and the sign-off command still to come (over 6,000 s in release-8 and
repair-2, on the faster machine). That could not end within the time that this run had, so the
command was ended with SIGTERM at 18:45:13 UTC, 4 h 22 min 58 s after its start (exit 143).
No check of the changed design ran in this run.

What this run shows, and what it leaves
---------------------------------------

- The frozen design builds from committed files alone, from an empty build folder, into the
  layout that repair-1 signed off (equal LEF and Liberty files, equal figures), and gives
  `SIGNOFF PASS` with `--release` and every project step at commit 59a3b07.
- The changed design and the grade were not built to the end. Their sign-off stands on repair-2
  and repair-3 (`runs/repair-2.rst`, `runs/repair-3.rst`), in a build folder that kept
  repair-1's results on the machine before this one.
- Release 2.0 is not cut. On this machine the whole command, with the grade beside the released
  designs, takes longer than the time that one run can have here; the grade's part
  (`make signoff-1g`) and the released designs' part (`make signoff-released`) can run as runs
  of their own, each from an empty build folder at one commit.
