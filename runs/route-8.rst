route-8: the change stage in two rounds
=======================================

`make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone of
19212a5, whose pending list was then brought to 3d76621 (the list only), on a copy of route-7's
stage results. Synthesis to detailed routing are those of route-7, kept by their content stamps:
their scripts are the same in both commits, and route-7 had built them from an empty build
folder. The first round of the change stage, the new second round, finishing and sign-off
(signoff-6) ran here, 1 h 37 min in all.

The first round read the routed database as on route-7 and came out the same (1 pad out, 23
cells, 1,254 nets routed again). The second round then read its result, extracted::

  eco: endpoints within the margin and slew violations before the change: {max SS} 0 {min SS} 0 {min FF} 2 slew 0 clock 2
  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0046] Found 2 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2 hold buffers.
  eco: 6 cells added, moved or resized, 379 nets routed again
  eco: detailed route passed in attempt 1, 0 untouched nets routed again

The two clock pins above 347 ps have no balance pad within five stages, and stayed at up to
348.0 ps. The four slew repairs are against the change stage's 15% margin, not the limit.

========================== ================== ==================
Figure (flow's report)     route-7            route-8
========================== ================== ==================
setup bus / fabric, SS     +147.1 / +19.0 ps  +147.1 / +19.0 ps
hold bus / fabric, SS      +24.7 / +14.0 ps   +24.7 / +15.9 ps
hold bus / fabric, FF      +9.0 / -4.9 ps     +9.0 / +5.2 ps
cells, taps left out       50,044             50,050
cell area                  7,290 um2          7,290 um2
change stage               1,503 s            1,904 + 1,323 s
========================== ================== ==================

The clock script on the final database (signoff-6)::

  clock_check: SS func bus_clk insertion 276.7 to 326.3 ps, skew 49.5 ps, 5128 flops (mean 303.9 ps), 21 macro pins (291.2 to 317.9 ps)
  clock_check: SS func fabric_clk insertion 309.0 to 348.0 ps, skew 39.0 ps, 3699 flops (mean 323.5 ps), 15 macro pins (309.7 to 341.8 ps)
  clock_check: FF func fabric_clk insertion 177.5 to 210.4 ps, skew 32.9 ps, 3699 flops (mean 187.9 ps), 15 macro pins (181.3 to 199.6 ps)

The bus tree's port registers now sit at a mean of 303.4 ps at SS, against 316.9 ps on route-6,
because the trim keeps every sink under 340 ps on global routes and the bus tree routes 23 ps
faster than its estimate. That is above the plan's 300 ps floor with 3 ps to spare.

The views were then built from this database with `make views VIEWS_RUN=route-8` and committed
in views/, and `make liberty-check` passed at SS, TT and FF within 15 ps. Sign-off's rebuilt
check, run alone on them, passed 7 of 7.
