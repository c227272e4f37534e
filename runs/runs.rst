Runs
====

Every run of the flow and of the sign-off command on the full design. Times are slack at SS with
5% OCV and the locked uncertainties. Placement runs use ideal clocks and estimated wire
parasitics, so hold, overflow and DRC are not measured there.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS bus / fabric (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - place-1
     - RTL of 1544b09, flow before 2e96a27
     - detailed placement
     - +227.9 / +159.8
     - 0
     - not run
     - not run
     - not run
     - 43,854
     - 6,382
   * - place-2
     - 048347f
     - detailed placement
     - +252.0 / +113.3
     - 0
     - not run
     - not run
     - not run
     - 42,905
     - 6,367
   * - bench-1
     - 8df9af8
     - signoff lock, design, bench: 9 of 16 bench items
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-2
     - 5ca11e9
     - signoff lock, design, bench, coverage, mutants: all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-1
     - e0bc6df
     - global route
     - +103.5 / +32.0
     - 0
     - +5.5 ps worst (FF)
     - 0
     - not run
     - 52,454 (taps left out)
     - 
   * - route-2
     - 31b4a85
     - fill, GDS, extraction (sign-off timing only)
     - +135.3 / -10.5
     - fabric -10.5 (1 endpoint)
     - -8.2 ps worst (FF, 4 endpoints)
     - 0
     - 0 (router)
     - 52,454 (taps left out)
     - 
   * - route-3
     - 3cf49c8
     - global route; detailed route stopped
     - +98.8 / +42.3
     - 0
     - +13.9 ps worst (FF)
     - 0
     - not run
     - 52,846 (taps left out)
     - 
   * - signoff-1
     - 31b4a85 (route-2 database)
     - sign-off command, every check: FAIL in 9 checks
     - met / -8.7
     - 
     - -7.1 ps (FF)
     - 
     - 89 M7.W.2 in 47 of 232 windows
     - 39,282 counted by the size check
     - 7,515
   * - route-4
     - 1ee6c7f
     - fill, GDS, extraction
     - +148.6 / -31.7
     - fabric -70.7 (3 endpoints)
     - +3.0 ps worst (FF)
     - 0
     - 0 (router)
     - 50,441 (taps left out)
     - 7,312
   * - signoff-2
     - 90ac067 (route-4 database)
     - sign-off command, layout checks: FAIL in ir, slack, electrical
     - met / -31.6
     - 
     - +3.0 ps (FF)
     - 
     - not run
     - 
     - 7,312
   * - bench-3
     - 3f51315
     - signoff lock, design, bench, coverage, mutants: all pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-5
     - 90ac067, change stage of c5c5659
     - change stage, fill, GDS, extraction
     - +140.0 / +24.0
     - 0
     - +5.5 ps worst (FF)
     - 0
     - 0 (router)
     - 50,252 (taps left out)
     - 7,293
   * - signoff-3
     - c5c5659 (route-5 database)
     - sign-off command, layout and logic checks: FAIL in ir, electrical
     - met / met (+22.8)
     - 0
     - +5.5 ps (FF)
     - 
     - 0 (deck)
     - 42,435 synthesized
     - 7,293
   * - route-6
     - dbac7e2, ECO_REPAIR=0
     - fill, GDS, extraction (change stage stopped on DRT-1231, then off)
     - +145.5 / +2.0
     - 0
     - +1.5 ps worst (FF)
     - 0
     - 0 (router)
     - 50,323 (taps left out)
     - 7,300
   * - signoff-4
     - dbac7e2 (route-6, make signoff)
     - sign-off command, every check, and the project's scripts
     - met / met
     - 0
     - met
     - 
     - 0 (deck)
     - 42,435 synthesized
     - 7,300
   * - eco-1
     - 538f84d, change stage on a copy of route-6's routed database
     - detailed route of the change, attempt 2 of 2
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
     - 
   * - route-7
     - 538f84d to detailed route, 09f1450 from the change stage, empty build folder
     - fill, GDS, extraction
     - +147.1 / +19.0
     - 0
     - -4.9 ps worst (FF), 1 endpoint
     - 0
     - 0 (router)
     - 50,044 (taps left out)
     - 7,290
   * - signoff-5
     - 09f1450 (route-7, make signoff)
     - sign-off command, every check, and the project's scripts
     - met / met
     - 0
     - -4.9 ps (FF)
     - 
     - 0 (deck)
     - 42,435 synthesized
     - 7,290
   * - route-8
     - 19212a5 from the change stage, on route-7's stages
     - second round of the change stage, fill, GDS, extraction, views
     - +147.1 / +19.0
     - 0
     - +5.2 ps worst (FF)
     - 0
     - 0 (router)
     - 50,050 (taps left out)
     - 7,290
   * - signoff-6
     - 3d76621 (route-8, make signoff)
     - sign-off command, every check, and the project's scripts: SIGNOFF PASS
     - +18.5 ps worst
     - 0
     - +5.2 ps (FF)
     - 
     - 0 (deck)
     - 42,435 synthesized
     - 7,290
   * - eco-2
     - 2358871, late change as an ECO on a copy of route-6's final database
     - ECO through fill and GDS, instance report
     - +6.5 / -264.8
     - -4,007.9
     - +1.1 ps worst (FF)
     - 
     - 0 (router)
     - 51,165 (taps left out)
     - 7,417
   * - eco-3
     - ca2ca38, the ECO stage on a copy of route-8's signed-off final database
     - ECO through fill and GDS, instance report
     - -22.8 / -252.6
     - -3,738.8
     - +4.7 ps (FF)
     - 
     - 0 (router)
     - 853 added, 49 removed
     - 
   * - eco-5
     - 7e6a636 (first round), ab34807 (second round), on route-8's final database
     - ECO, two rounds, through fill and GDS
     - +2.0 / -116.7 after round 1; +106.1 / -54.3 after round 2
     - -190.6
     - +5.5 ps (FF)
     - 
     - 0 (router)
     - 919 added, 49 removed
     - 
   * - eco-6
     - efe174c, second round again on eco-5's first round
     - ECO, second round with 60 ps margin and the clock slew guard
     - +106.4 / -13.5
     - -28.9
     - +5.8 ps (FF)
     - 
     - 0 (router)
     - 919 added, 49 removed
     - 
   * - eco-7
     - 2d5665a (third round), 8a7a965 (SLVT swaps), on eco-6
     - ECO, third round and SLVT swaps, through fill and GDS
     - +106.4 / +22.0 (flow); sign-off slack passes
     - 0
     - +5.8 ps (FF)
     - 
     - 0 (judged rules)
     - 924 added, 49 removed, 77 resized, 0 moved
     - 
   * - eco-8
     - e08b833, fourth round, SLVT swaps and finishing on eco-7's third round
     - ECO through fill and GDS, sign-off command and project scripts
     - +106.4 / +19.7 (flow); +17.7 (sign-off)
     - 0
     - +5.8 ps (FF)
     - 
     - 0 (judged rules)
     - 924 added, 49 removed, 87 resized, 0 moved
     - 7,412
   * - eco-9
     - 9a6dba8 (first round), 6910bbf (later rounds, finishing, sign-off), on release-1's frozen results
     - ECO, whole stage with the late-clock guard, sign-off command and project scripts
     - +82.8 / +20.8 (flow); +21.5 (sign-off)
     - 0
     - +5.4 ps (FF)
     - 
     - 0 (judged rules)
     - 971 added, 49 removed, 60 resized, 0 moved
     - 7,420
   * - release-1
     - ca2ca38 (flow from an empty build folder), e08b833 (sign-off)
     - frozen design: make signoff-frozen with --release
     - +147.1 (flow) / +18.5
     - 0
     - +5.2 ps (FF)
     - 
     - 0 (deck)
     - 42,435 synthesized
     - 7,290
   * - release-2
     - 9a6dba8 (flow from an empty build folder), 6910bbf (sign-off)
     - frozen design: make signoff-frozen with --release, lock compared
     - +147.1 (flow) / +18.5
     - 0
     - +5.2 ps (FF)
     - 
     - 0 (deck)
     - 42,435 synthesized
     - 7,290
   * - eco-10
     - ea9e374, on eco-9's fourth-round database
     - ECO, the two slew rounds, finishing and sign-off (trial at 6 threads)
     - +83.0 / +19.3 (flow); +18.6 (sign-off)
     - 0
     - +5.7 ps (FF)
     - 
     - 0 (judged rules)
     - 977 added, 49 removed, 60 resized, 0 moved
     - 7,421
   * - eco-11
     - ea9e374 (stage; slew rounds' script 962e73d), cbbb938 (sign-off), on release-2's frozen results
     - ECO, whole stage with the guard's floor and the slew rounds; SIGNOFF PASS (record run)
     - +82.8 / +5.6 (flow); +4.7 (sign-off)
     - 0
     - +5.3 ps (FF)
     - 
     - 0 (judged rules)
     - 975 added, 49 removed, 59 resized, 0 moved
     - 7,421
   * - release-3
     - cbbb938 (frozen), 95f8655 (changed design), on release-2's frozen results and eco-11
     - both designs: sign-off with --release and the project scripts
     - +147.1 (flow) / +18.5 (frozen); +4.7 (changed)
     - 0
     - +5.2 ps (frozen), +5.3 ps (changed), FF
     - 
     - 0 (deck)
     - 42,435 synthesized (frozen)
     - 7,290 (frozen), 7,421 (changed)
   * - eco-12
     - 4b88257, on eco-11's routed database (release-3's build folder, copied)
     - ECO: the threshold swaps at a 25 ps margin, finishing and views; SIGNOFF PASS (record run)
     - +82.8 / +37.2 (flow); +36.3 (sign-off)
     - 0
     - +5.3 ps (FF)
     - 
     - 0 (judged rules)
     - 975 added, 49 removed, 64 resized, 0 moved
     - 7,421
   * - release-4
     - 6714865 (frozen flow from an empty build folder), 81b6221 (make signoff)
     - frozen design: SIGNOFF PASS with --release and the project scripts; the ECO stage from
       nothing, stopped unfinished
     - +147.1 (flow) / +18.5 (frozen)
     - 0
     - +5.2 ps (FF)
     - 
     - 0 (deck)
     - 42,435 synthesized, 50,050 placed
     - 7,290
   * - release-5
     - dbd59c8, on eco-12's build folder
     - changed design: SIGNOFF PASS with --release and the project scripts
     - +82.8 (flow) / +36.3
     - 0
     - +5.3 ps (FF)
     - 
     - 0 (judged rules)
     - 975 added, 49 removed, 64 resized, 0 moved
     - 7,421
   * - release-6
     - 44f64ce, from an empty build folder
     - both designs from nothing: SIGNOFF PASS with --release and the project scripts for each
     - +147.1 / +82.8 (flow, bus_clk, frozen / changed); +18.5 / +36.3 (sign-off)
     - 0
     - +5.2 ps (frozen), +5.3 ps (changed), FF
     - 
     - 0 (deck)
     - 42,435 synthesized, 50,050 placed (frozen); 975 added, 49 removed, 64 resized (changed)
     - 7,290 (frozen), 7,421 (changed)
   * - bench-4
     - 6bfb087 (bench), 15352d7 (grade's configuration)
     - signoff lock, design, bench on all three designs; coverage and mutants on the released two
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - trial-1g-1
     - 15352d7
     - 1 GHz grade, global route (released grid)
     - +121.6 / +149.7 (placed); +63.4 / +46.3 (global routes)
     - 0
     - +14.6 ps (FF, global routes)
     - 0
     - not run
     - 43,012 synthesized, 43,467 placed, 50,721 after global routing
     - 6,453 (placed)
   * - trial-1g-2
     - c7856db
     - 1 GHz grade, global route (macro grid at 1.35 um)
     - +121.6 / +149.7 (placed); +59.9 / +26.7 (global routes)
     - 0
     - +13.3 ps (FF, global routes)
     - 0
     - not run
     - 43,467 placed, 50,942 after global routing
     - 6,453 (placed)
   * - trial-1g-3
     - 1dcc68b
     - 1 GHz grade, global route (tree and hold settings of the grade)
     - +121.6 / +149.7 (placed); +60.1 / +93.2 (global routes)
     - 0
     - +7.3 ps (FF, global routes)
     - 0
     - not run
     - 43,467 placed, 50,839 after global routing
     - 6,453 (placed)
   * - trial-1g-3b
     - 142e0cb
     - 1 GHz grade, global route (tree rebalance)
     - +64.2 / +44.3 (global routes)
     - 0
     - +15.0 ps (FF, global routes)
     - 0
     - not run
     - 
     - 
   * - trial-1g-3c
     - ca439b6
     - 1 GHz grade, global route (tree fill pass)
     - +63.4 / +58.5 (global routes)
     - 0
     - +13.7 ps (FF, global routes)
     - 0
     - not run
     - 
     - 
   * - route-1g-1
     - 1dcc68b
     - 1 GHz grade, GDS and sign-off (SIGNOFF FAIL, see the record)
     - +72.0 / +55.9 (flow); +53.6 (sign-off)
     - 0
     - +5.1 ps (FF, sign-off)
     - 0
     - 0 (routing), DRC passed
     - 50,861
     - 7,406
   * - route-1g-2
     - 18e0bcd
     - 1 GHz grade, GDS and sign-off (SIGNOFF OPEN, coverage)
     - +63.3 / +54.4 (flow); +53.8 (sign-off)
     - 0
     - +4.9 ps (FF, sign-off)
     - 0
     - 0 (routing), DRC passed
     - 50,870
     - 7,408
   * - trial-1g-4
     - 775ca76 (first round), the next version (second round)
     - 1 GHz grade, clock stage on route-1g-1's routed database; clock script pass, fabric insertion 348.9 ps
     - 
     - 
     - 
     - 
     - 0 (routing)
     - 
     - 
   * - trial-1g-5
     - a36fa8a
     - 1 GHz grade, clock stage on route-1g-1's routed database; clock script pass, fabric insertion 344.0 ps
     - 
     - 
     - 
     - 
     - 0 (routing)
     - 
     - 
   * - release-7
     - a36fa8a, from an empty build folder
     - all three designs from nothing with --release: SIGNOFF PASS for the frozen and changed designs, SIGNOFF FAIL for the grade (coverage, rebuilt), every project step passing for each
     - +18.5 / +36.3 / +62.4 (sign-off, frozen / changed / grade)
     - 0
     - +5.2, +5.3, +6.0 ps (FF)
     - 
     - 0 (deck)
     - 50,050 (frozen), 975 added (changed), 50,875 (grade) placed
     - 7,290, 7,421, 7,409 (grade 7,408.7)
   * - route-1g-3
     - 2f6e628 (flow, from release-7's routed grade database); sign-off at 4e5a815
     - 1 GHz grade, clock stage to GDS and sign-off (SIGNOFF OPEN, coverage); every project step passes
     - +89.3 bus (groups); +69.0 (sign-off, fabric)
     - 0
     - +5.9 ps (FF, sign-off)
     - 0
     - 0 (routing), DRC passed
     - 50,874
     - 7,408
   * - reset-sweep-1
     - 23906d6
     - bench model's DRAIN fix; reset_sweep seeds 1 to 30, plain and coverage, on all three benches: 180 of 180 pass; lock, design, bench, coverage and mutants pass on each
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - release-8
     - 2e3205c, from an empty build folder
     - all three designs from nothing with --release: SIGNOFF PASS for each, every project step passing for each, the reset sweep 180 of 180
     - +18.5 / +36.3 / +69.0 (sign-off, frozen / changed / grade; grade bus +89.3, groups)
     - 0
     - +5.2, +5.3, +5.9 ps (FF)
     - 
     - 0 (deck)
     - 50,050 (frozen), 975 added (changed), 50,874 (grade) placed
     - 7,290, 7,421, 7,408
   * - spares-1
     - flow of c9c6459 (first database: 5fda958)
     - frozen design with 43 spare clusters, to GDS; sign-off of the first database SIGNOFF FAIL on grid, IR (spare supply pins open, fixed) and record
     - +119.1 / +43.0 (flow's report; sign-off +43.1 on the first database)
     - 0
     - +5.1 ps (FF)
     - 0
     - 0 (deck, first database)
     - 51,421
     - 7,436
   * - metal-trial-1
     - working tree after 94610be
     - release 2.1's change on four spare gates of the first spares-1 database, a stand-in for the changed design's
     - changed registers +426.3 and +423.2 at SS
     - 0
     - changed registers +61.6 and +72.0 ps (FF)
     - 
     - 0 (router)
     - 51,421, no cell changed
     - 7,436
   * - repair-1
     - RTL of c2f8538, flow of 17a7e02, from an empty build folder
     - frozen design and grade from synthesis to GDS with the fabric-side reset repair; frozen: SIGNOFF PASS with --release and every project step passing; grade: clock script and timing-model check fail
     - +154.0 / +27.4 (frozen, flow's report); grade +62.7 / +20.9
     - 0
     - +8.9 / +6.0 ps (frozen, FF); grade +6.7 / +6.4 ps
     - 0
     - 0 (deck, frozen)
     - 50,664 (frozen), 50,397 (grade)
     - 7,373, 7,371
   * - repair-2
     - RTL of c2f8538, flow of 6f9ed51, on repair-1's build folder
     - changed design as an ECO on repair-1's frozen final, with the last two clock guards: SIGNOFF PASS with --release and every project step passing; grade from repair-1's late-pad stage with the late-gate guard and a repair round: SIGNOFF PASS with --release, every project step passing but the timing-model check (15.1 ps against 15)
     - changed +64.8 / +54.7; grade +62.7 / +28.5 (flow's report)
     - 0
     - changed +5.6 / +5.1 ps, grade +6.7 / +5.9 ps (FF)
     - 0
     - 0 (deck)
     - 51,508 (changed), 50,393 (grade)
     - 7,495, 7,370
   * - repair-3
     - RTL of c2f8538, flow of 6f9ed51, views and Liberty check of 57c6470, on repair-2's build folder
     - timing models of all three designs written again (input slews from the drivers, output loads left to the top), checked per edge; all three designs: SIGNOFF PASS with --release and every project step passing
     - as repair-1 and repair-2 (no stage ran again)
     - 0
     - as repair-1 and repair-2
     - 0
     - 0 (deck)
     - as repair-1 and repair-2
     - as repair-1 and repair-2
   * - metal-trial-2
     - a8a8a2f with the gate table re-derived for repair-2's changed design
     - release 2.1's change on four spare gates of the changed design's final database of repair-2: proof, metal-only check and layer comparison pass, routed clean
     - changed registers +157.3 and +185.5 at SS; whole design +65.0 / +54.8
     - 0
     - +5.6 / +5.9 ps (FF)
     - 
     - 0 (router)
     - 51,508, no cell changed
     - 7,495
   * - release-10
     - 59a3b07, fresh clone, empty build folder, on a machine whose stages take 1.4 to 2.4 times release-8's
     - `make signoff SIGNOFF_ARGS=--release`: frozen design from synthesis to GDS, SIGNOFF PASS with --release (30 checks) and every project step passing, views equal to the committed ones; the grade's part ended in its detailed route and the changed design's in its second ECO round, neither signed off
     - frozen as repair-1 (+154.0 / +27.4, flow's report; +28.6 sign-off)
     - 0
     - frozen +6.0 ps (sign-off, FF)
     - 0
     - 0 (deck, frozen)
     - 50,664 (frozen)
     - 7,373

Records
-------

- `place-1.rst`: first placement of the full netlist.
- `place-2.rst`: placement after the register-file masks were tied to the write enable.
- `bench-1.rst`: first run of the bench under the sign-off command.
- `bench-2.rst`: the bench, coverage and mutants passing.
- `route-1.rst`: clock trees and global route.
- `route-2.rst`: detailed routing, fill, GDS and extraction of route-1, and three causes of its misses.
- `route-3.rst`: trees balanced on global routes; the hold cells traced to scan links between leaf nets.
- `signoff-1.rst`: the first full run of the sign-off command, on route-2.
- `route-4.rst`: scan chains reordered by clock leaf, routed and extracted.
- `signoff-2.rst`: the layout checks on route-4.
- `route-5.rst`: narrow via arrays under M9, and the first change stage.
- `signoff-3.rst`: the sign-off command on route-5.
- `route-6.rst`: M9 pairs every 10.8 um; the change stage stopped by DRT-1231.
- `signoff-4.rst`: make signoff on route-6.
- `eco-1.rst`: the change stage's route recovers from DRT-1231 on route-6.
- `route-7.rst`: the flow from an empty build folder; clock caps, test-tree slew and the AHB-Lite paths.
- `signoff-5.rst`: make signoff on route-7; one hold endpoint at FF.
- `route-8.rst`: the change stage's second round.
- `signoff-6.rst`: make signoff on route-8, SIGNOFF PASS.
- `eco-2.rst`: the late change as an ECO on route-6; a cone joined across the clocks.
- `eco-3.rst`: the ECO on route-8 with proved reuse; a reused net read with its old wire; eco-4 stopped.
- `eco-5.rst`: the ECO's first and second rounds (eco-5) and the second round with 60 ps of margin (eco-6).
- `eco-7.rst`: the third round and the SLVT swaps; sign-off passes slack and fails on 7 slew pins.
- `eco-8.rst`: the fourth round; the ECO's best so far, open on slew, chain balance and one late clock pin.
- `release-1.rst`: the frozen design's release run, SIGNOFF PASS with --release.
- `release-2.rst`: the frozen design's release run in a clone inside the project's folder, lock
  compared, SIGNOFF PASS with --release.
- `eco-9.rst`: the whole ECO stage with the late-clock guard; insertion and chains met, slew and
  the fabric_clk port-register spread missed.
- `eco-10.rst`: the slew rounds on eco-9's fourth round; slew met, the port-register spread still
  eco-9's.
- `eco-11.rst`: the whole ECO stage with the guard's floor and the slew rounds; SIGNOFF PASS.
- `release-3.rst`: both designs with --release, SIGNOFF PASS for each.
- `eco-12.rst`: the changed design's setup margin traced to the repair rounds' LVT buffers and
  restored by threshold swaps at a 25 ps margin; SIGNOFF PASS.
- `bench-3.rst`: the late change's bench, with STATUS bit 8's held notice and review rows R16
  and R17, and the broken copies that fail it.
- `release-4.rst`: release 1.0.1's run from an empty build folder; the frozen design with
  --release, SIGNOFF PASS, and the ECO stage from nothing.
- `release-5.rst`: the changed design with --release on eco-12's layout, SIGNOFF PASS.
- `release-6.rst`: release 1.0.1's run: both designs from an empty build folder at one commit,
  SIGNOFF PASS with --release for each, 3 h 28 min.
- `bench-4.rst`: the workload's NoC latency follows the bus period; the released figures
  unchanged and the 1 GHz grade's workload at 64 reads outstanding.
- `trial-1g-1.rst`: the 1 GHz grade synthesized and placed on the released floorplan, then taken
  through the trees and global routing; no RTL change needed, the fabric tree open.
- `trial-1g-2.rst`: the grade's macro grid at half the M5 pitch, judged at global routing.
- `trial-1g-3.rst`: the grade's trees and hold repair on global routes; no hold cell on the
  reorder-buffer trunks, the fabric port registers still spread by one early gated branch, and
  two tree variants (trial-1g-3b and trial-1g-3c) that were worse.
- `bench-5.rst`: the workload with every NoC latency at each grade's limit, both rates at 100%
  and 64 reads outstanding; 12 cycles past the limit the read rate falls, 8 past it does not.
- `route-1g-1.rst`: trial-1g-3 routed in detail and signed off dirty; no RTL change and no grid of
  its own needed, the fabric tree and a fault of the bench's model left.
- `route-1g-2.rst`: the grade's clock branches balanced on the extracted routed layout; SIGNOFF
  OPEN on coverage, the clock script missed by one register-file clock pin at 355.0 ps.
- `trial-1g-4.rst`: the clock stage's nets routed again on the clock layers and its stronger
  cells tried on the timer (trial-1g-4), then a late leaf's own pad removed (trial-1g-5); the
  clock script passes on both after the stage.
- `release-7.rst`: release 1.1's run: all three designs from an empty build folder at a36fa8a;
  the released designs SIGNOFF PASS with --release, the grade SIGNOFF FAIL on coverage and its
  committed views, every project step passing for each, 4 h 16 min.
- `route-1g-3.rst`: the grade's burst and skid clock gates clocked 28 ps later by the clock stage
  on the routed layout (G8), enables +89.3 and +92.7 ps; SIGNOFF OPEN on coverage alone, with
  the committed views read by the rebuilt check and every project step passing.
- `reset-sweep-1.rst`: the bench model's DRAIN history fixed at its cause; 180 of 180 sweep runs
  pass, and the named runs fail on a sticking DRAIN and on the model before the fix.
- `release-8.rst`: release 1.2's run: all three designs from an empty build folder at 2e3205c,
  SIGNOFF PASS with --release for each and every project step passing, the grade repeating
  route-1g-3, 3 h 49 min.
- `spares-1.rst`: the frozen design with release 2.0's spare cells; the change stage's rounds
  keep their extraction and threshold swaps close the AHB-Lite read paths (+43.0 ps); the
  spares' supply pins were open on the first database, and the changed design is not closed.
- `metal-trial-1.rst`: release 2.1's change tried in metal alone on four spare gates of a
  stand-in database; routed clean, only metal and via layers changed, the changed registers
  over 400 ps of setup slack.
- `repair-1.rst`: the fabric-side reset repair built from an empty build folder; two last clock
  guards (a leaf net routed again for its slew, a balance pad six stages up taken out) close the
  frozen design's clock targets; the grade's tree misses them; the changed design not run.
- `repair-2.rst`: the changed design on repair-1's frozen final, whose new wires slowed the frozen
  clock nets, closed by the frozen flow's last two clock guards at the end of its stage; the
  grade's late clock gates hung on earlier buffers (eight trials of the guard), a repair round
  after them; the grade's timing-model check misses by 0.1 ps.
- `repair-3.rst`: the timing models' differences from flat timing traced to the clock pins' ideal
  edge and to output loads counted twice; every design's models written again, within 5.4 ps of
  flat timing on every edge, and all three designs signed off on them.
- `metal-trial-2.rst`: the same change on the changed design's final database of repair-2, the
  start that the plan names; routed clean in one attempt, only metal and via layers changed,
  the changed registers over 150 ps of setup slack.
- `release-10.rst`: the whole sign-off command from an empty build folder at 59a3b07 on a slower
  machine: the frozen design repeats repair-1 and gives SIGNOFF PASS with --release and every
  project step; the grade's and the changed design's parts ended before sign-off, so release 2.0
  is not cut.
