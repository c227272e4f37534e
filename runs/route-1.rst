route-1: clock trees and global route
=====================================

The placed design of place-2 (RTL of 048347f and later, unchanged in function) went through the
clock tree stage and global routing with the stage scripts `flow/cts.tcl` and `flow/route.tcl`
as committed in e0bc6df. Timing uses estimated parasitics after the tree and global-route
parasitics after routing, at SS and FF with 5% OCV and the locked uncertainties.

::

  cts: 36 register-file clock pins hung on the register trees
  cts: pass 2, bus_clk latest 332.9 ps
  cts: pass 2, fabric_clk latest 323.3 ps
  cts: 553 delay buffers after pass 2
  bus_clk      SS insertion 304.5 to 334.2 ps, skew 29.7 ps, mean 320.5 ps over 5149 pins
  fabric_clk   SS insertion 306.0 to 335.5 ps, skew 29.5 ps, mean 321.9 ps over 3714 pins
  bus_clk      FF insertion 175.6 to 200.0 ps, skew 24.5 ps, mean 185.0 ps over 5149 pins
  fabric_clk   FF insertion 175.8 to 199.0 ps, skew 23.1 ps, mean 186.2 ps over 3714 pins

  Total          2571713        655027           25.47%             0 /  0 /  0
  bus_clk      SS setup WNS    103.5 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS setup WNS     32.0 ps  TNS        0.0 ps  failing endpoints 0
  bus_clk      SS hold  WNS     29.2 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS hold  WNS     14.7 ps  TNS        0.0 ps  failing endpoints 0
  bus_clk      FF hold  WNS      7.8 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   FF hold  WNS      5.5 ps  TNS        0.0 ps  failing endpoints 0
  cells 52454, SLVT 5.1%
  global_route: 807.31 s, peak memory 2082900 KB

Of the 9,549 cells added after placement, 6,888 are HB4 hold delay cells; their paths are not
yet traced. The register-file clock pins were taken off the tree builder's macro tree and hung on the
register trees, so they arrive with the flops (310 to 329 ps at SS). The first attempt stopped
in hold repair with RSZ-0060 (out of buffers) and was rerun with more room. The trees meet the
350 ps cap and the 80 ps skew, and the port registers' mean is 320 ps at SS, above the plan's
300 ps floor.

================== =========== ============ =============
Figure             place-2     after tree   global route
================== =========== ============ =============
WNS bus_clk SS     +252.0 ps   +157.3 ps    +103.5 ps
WNS fabric_clk SS  +113.3 ps   +76.0 ps     +32.0 ps
hold, worst, FF    not run     +11.3 ps     +5.5 ps
cells, no taps     42,905      not counted  52,454
overflow           not run     not run      0
================== =========== ============ =============

The project's clock script, run on the database after the tree with estimated parasitics, found
each clock's port registers within 15 ps of their mean at SS. Timed against an external clock of
350 ps latency, every port path kept positive setup and hold slack at SS, but at TT the outputs
missed hold by up to 70 ps (`m_axis1_tuser[2]`, `fabric_out[209]`). A fixed 350 ps outside
latency at TT and FF is pessimistic, since the neighbours' trees scale with the corner too; the
check's corner model is still open.

Not run: detailed routing (the first attempt stopped at once on a deprecated router option,
DRT-0509), fill, GDS, extraction and the sign-off command on a routed database.
