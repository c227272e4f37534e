route-4: scan chains reordered by clock leaf, routed and extracted
==================================================================

The placement of route-3 went through the stages of 1ee6c7f, which reorder each scan chain by
leaf clock net right after the tree (`flow/scan_reorder.tcl`), then detailed routing, fill, GDS
and extraction. Tree and global route ran on 4 threads and detailed routing on 8, beside other
jobs.

::

  scan_reorder: 1152 links between leaf nets, 0 unloaded buffers removed
  [INFO RSZ-0046] Found 3360 endpoints with hold violations.
  cells 50203, SLVT 5.3%, clock cells 2542, of them 584 delay buffers for balance
  Total          2571335        681485           26.50%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 19819.
  route: 0 violations after detailed routing
  fabric_clk   SS setup WNS    -31.7 ps  TNS      -70.7 ps  failing endpoints 3
  fabric_clk   FF hold  WNS      3.0 ps  TNS        0.0 ps  failing endpoints 0

The reorder halved the endpoints that hold repair found after the tree (6,483 to 3,360) and
took 2,487 cells out of the tree stage on the same placement. Shift simulation through all 16
reordered chains passed on the tree stage's database, and so did the chain check against the
new order file.

================== ============ ============ ============
Figure             route-3      route-4      route-4
                   global route global route extracted
================== ============ ============ ============
WNS bus_clk SS     +98.8 ps     +113.3 ps    +148.6 ps
WNS fabric_clk SS  +42.3 ps     +43.2 ps     -31.7 ps
hold, worst, FF    +13.9 ps     +14.2 ps     +3.0 ps
cells, no taps     52,846       50,441       50,441
overflow           0            0            not run
router markers     not run      not run      0
================== ============ ============ ============

All three setup misses are AHB-Lite reads: from `ahb_haddr[4]` (900 ps outside) through the
address decode and the read multiplexer to `ahb_hrdata[21]`, `[18]` and one more. Extracted, the
path's weak drivers on long wires (an AOI22x1 with 21 fF and 255 ps of slew, an AO32x1 with
17 fF) came out about 90 ps slower than on global routes, more than the 40 ps of margin that the
routing stage repairs with. Hold at FF held, with 3 ps to spare.

The fix is a scripted change stage on the routed database (`flow/eco.tcl`): it extracts the
layout, repairs setup at SS and hold at SS and FF against 5 ps, and routes the changed nets
again. The grid of this run still had the wide M7 pads of signoff-1.
