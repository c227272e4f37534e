trial-1g-2: the grade's macro grid at half the M5 pitch
=======================================================

The grade's IR drop is held to 2.7% per rail, and the released grid would give about 2.85% at
1 GHz (the plan's *Speed grade at 1 GHz*, Power and grid). Sign-off's voltage map of the
changed design (release-6) put the worst VDD drop at the two narrow register files of the
request FIFOs, 2.64% and 2.20%, with the standard-cell area below 0.8%. Those macros are 6.08 um
wide and were crossed by two M5 pairs of the macro grid, at 1.0 and 3.7 um (VSS) and 1.19 and
3.89 um (VDD) from the west edge. The drop there lies in the macros' own M4 rails between the
straps, so the fix is more straps across the rails, not more core grid.

This run is trial-1g-1 with `PDN_MACRO_PITCH=1.35` in place of 2.7, from the power grid stage
to global routing in a build folder of its own. The straps across the narrow macros then stand at
1.00, 2.35 and 3.70 um (read-request FIFO, VSS; the fourth slot falls on a core-grid strap) and
at 1.00 to 5.05 um (write-request FIFO), and the 8.36 um wide reorder-buffer macros have six pairs
instead of three. Placement is identical to trial-1g-1's, since the placer does not see M5.

================================ ====================== ======================
Figure                           trial-1g-1, 2.7 um     trial-1g-2, 1.35 um
================================ ====================== ======================
M5 resources (global routing)    459,399                450,494 (-1.9%)
M5 and M6 use                    10.8%, 23.2%           11.2%, 24.1%
overflow                         0                      0
latest sink after the trees      346.8 / 395.1 ps       344.7 / 412.5 ps
(bus / fabric, tree stage)
setup after the trees, SS        +38.4 / +51.6 ps       +26.1 / +51.5 ps
setup on global routes, SS       +63.4 / +46.3 ps       +59.9 / +26.7 ps
hold on global routes, FF        +14.6 / +14.6 ps       +15.0 / +13.3 ps
cells after global routing       50,721                 50,942
================================ ====================== ======================

The worst fabric paths on global routes are the AHB-Lite address inputs to `ahb_hrdata`, in both
runs (+26.7 ps here from `ahb_haddr[2]` to `ahb_hrdata[28]`, with 189 ps of wire against 129 ps
in trial-1g-1). The grid does not touch that logic, which sits in the AHB-Lite column west of
the macros, so the difference comes from the trees and the repairs, which differ from the first
tree pass on. The clock script on the global routes::

  clock_check: SS func fabric_clk insertion 265.9 to 326.3 ps, skew 60.3 ps, 3703 flops (mean 296.8 ps), 15 macro pins (287.9 to 312.9 ps)
  clock_check: FAIL SS func fabric_clk port registers spread 29.3 ps about their mean, above 29.0 ps
  clock_check: FAIL SS func fabric_clk port registers' mean 293.6 ps, below 300.0 ps

At c7856db, which sets the pitch in `flow/grades.mk`, `make global-route GRADE=1g` in the grade's
own build folder gave byte-identical placed, tree and global-route databases. On its placed
database the early checks (lock, placement, constrained, exceptions, sdc), the pin check and the
floorplan check (53.5% planned) passed.

What it decided: the grade takes the 1.35 um macro pitch (`flow/grades.mk`). It costs 2% of M5
and leaves global routing without overflow. Its effect on the drop was not measured: that needs
the routed and extracted grade and the sign-off IR check. The fabric tree misses the clock
script in both runs and is the grade's first open point.
