spares-1: spare cells in the frozen design, and its closure
===========================================================

The frozen design was built with release 2.0's spare cells (`flow/spares.tcl`, 43 clusters, 645
cells) from global placement on, in the checkout's build folder with synthesis to the power grid
kept by their content stamps (their inputs are release 1.2's), on 8 threads. The grade was not
built again: its global placement stage, run on a copy of release-8's inputs with the new
scripts, wrote a database equal byte for byte to release-8's.

Placement and global route
--------------------------

The spares went in after global placement and the placement stage's detailed placement moved the
logic off them. Placement timing equals release 1.2's, and the cells grew by exactly the 645
spares.

============================= ============================ ============================
Figure (flow's reports)       release-8                    spares-1
============================= ============================ ============================
placement WNS bus / fabric    +252.0 / +113.3 ps           +252.0 / +113.3 ps
placed cells                  42,905                       43,550
tree, latest sink bus / fab.  339.4 / 339.9 ps             343.4 / 341.1 ps
global route setup bus / fab. +111.2 / +74.9 ps            +103.5 / +64.7 ps
global route overflow         0                            0
detailed route violations     0                            0
============================= ============================ ============================

Closure on the routed layout
----------------------------

The first final database missed `fabric_clk` setup by 7.6 ps on the AHB-Lite read paths
(`ahb_haddr[11]` to `u_ahb_regs.ahb_hrdata[29]`) and FF hold by 4.8 ps on a scan link into
`u_edge.in_pin_q[306]`. These paths run from the west edge to the decode at x = 94 um and through
the read mux along the north band to x = 213 um, so each reroute moves them by 10 to 40 ps.

The cause of the misses lay in the change stage's two rounds. Their first repair command drops
the extracted parasitics (EST-0027), and everything after it was timed on wire load models. On
the second round's input the worst read path was -25.5 ps on the extraction and +17.3 ps after
`repair_design`, so setup repair found nothing and hold repair worked blind of setup. From this
run on a round estimates from placement and reads its extraction again, less the nets that took
a removed balance pad's loads (`ECO_KEPT_PARASITICS`). The first try of that, with global-route
estimates, stopped with EST-0104 after a balance pad was removed.

With the extraction kept, hold closed (+6.4 ps at FF), but the read paths still ended at -11.7
ps: the second round swapped two cells to SLVT and expected +27.6 ps, because the nets of a
swapped cell are then estimated again, from placement, and these nets detour far beyond their
estimate. The changed design's threshold swaps (`eco/flow/vt_swap.tcl`) time the extraction
itself, since a swap changes no route. As a stage after the second round (`VT_SWAP_STAGE`) it
made 11 cells of the read path SLVT.

============================ ================= ================== ==================
Figure (flow's final report) first try         kept parasitics    threshold swaps
============================ ================= ================== ==================
setup bus / fabric at SS     +119.1 / -7.6 ps  +119.1 / -11.7 ps  +119.1 / +42.8 ps
hold bus / fabric at FF      +5.1 / -4.8 ps    +5.1 / +6.4 ps     +5.1 / +6.4 ps
cells, taps left out         51,421            51,421             51,421
============================ ================= ================== ==================

Sign-off of that database (`make signoff-frozen SIGNOFF_ARGS=--release`) gave SIGNOFF FAIL on
three checks. The grid check found 1,118 supply pins of 559 spare gates on no net, and the IR
check could not count their current. `global_connect` leaves a dont_touch cell's supply pins
open, and the gates were made dont_touch before it ran. The record check failed because setup
(+43.1 ps) differs from the recorded +18.5 ps, which `--record` renews. Every other check passed:
slack 39 of 39 (setup +43.1 ps, hold +5.1 ps), power 124.59 mW, drc, lvs, equiv, gatesim, bench
16 of 16, coverage, mutants 29 of 30 and 19 of 20, rebuilt 7 of 7 with the new views, size
(42,435 synthesized cells). The project's steps passed except two, now fixed: the scan shift
counted the 86 spare flops as flops on no chain, and the failing copy of the spares check could
not remove a dont_touch spare (ODB-0362). The clock script read the fabric tree's latest sink
within the 350 ps limit, the pins check found 1,736 pin shapes equal to release 1.2's abstract
for the database and the new LEF, and the scan check 8,507 flops in 16 chains and 86 spare flops
on none.

The spares now get their supplies before dont_touch, and the floorplan check holds every spare on
VDD and VSS (it fails on the first database with 1,118 open pins). The flow was run again from
global placement and gave the same figures: setup +119.1 / +43.0 ps, hold at FF +5.1 / +6.4 ps,
51,421 cells. Its views were written again and committed, and the sign-off command with `--release`
then gave SIGNOFF FAIL on the record check alone, 29 checks passed::

  PASS  grid         7 of 7 items passed, 73 s
  PASS  slack        39 of 39 items passed, 215 s
  PASS  ir           2 of 2 items passed, 588 s
  PASS  drc          3 of 3 items passed, 701 s
  PASS  mutants      2 of 2 items passed, 1075 s
  FAIL  record       19 of 20 items passed, 0 s
          fail setup_slack_ns: 0.043312, recorded as 0.018521 (within 0.0235)

Setup is +43.3 ps and hold +5.1 ps at FF, power 124.59 mW, IR drop 2.64% (VDD) and 2.45% (VSS)
at the read-request FIFO's register file, as in release 1.2. The record check fails only because
setup is 24.8 ps better than the recorded figure, and `--record` renews it. The project's steps
were not run again on this database.

Cells
-----

The final database has 1,371 more cells than release 1.2's: the 645 spares, 72 clock cells and
658 hold cells. The tree stage already put 3,809 hold cells on functional inputs against 3,111,
because the sinks of the new tree spread over 40.3 ps on the bus clock against 37.0 ps. We did
not trace that spread further.

Open
----

- The changed design was not closed. Its change stage, started on the first database, stopped in
  its fourth round with RSZ-0074 (no global route to 56 of 57 pins of `net6645`, driven by
  `wire6646`), which release 1.2's start database never gave. It must run again on the new
  frozen database, and the stop must be traced if it recurs.
- The frozen design's full sign-off on the database with connected spares, and its record.
- The metal-only trial on the changed design's database (`runs/metal-trial-1.rst` ran on a
  stand-in).
