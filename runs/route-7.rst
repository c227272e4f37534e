route-7: the flow from an empty build folder
============================================

`make signoff FLOW_THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record` in a fresh clone of
538f84d with an empty build folder. Synthesis to detailed routing ran at 538f84d. The change
stage was stopped once (below), its clock guard was mended in 09f1450, and the same command in
the same folder then kept every earlier stage by its content stamps and ran the change stage,
finishing and sign-off (signoff-5). A test of the tree and global-route stages on route-6's
placement (same scripts, 6 threads) gave the same tree and global-route figures to the last
digit.

=================== ======== ==========================================================
Stage               Time (s) Result
=================== ======== ==========================================================
synthesis           178      42,453 cells
floorplan to pdn    100
global placement    235
placement           89
tree                611      382 pads after trimming, 2,363 clock cells
global route        724      0 overflow, 50,022 cells
detailed route      2,627    0 violations
change stage        1,503    1 pad out, 23 cells, 1,254 nets routed again, attempt 1 clean
finish              208      50,044 cells, 7,290 um2
=================== ======== ==========================================================

Clock trees
-----------

The tree stage now caps every sink at 340 ps on global routes. The second balance pass left
2,450 sinks above the cap, and two trim passes took out 151 pads::

  cts: pass 2, bus_clk latest 339.9 ps
  cts: pass 2, fabric_clk latest 334.4 ps
  cts: trim pass 1, 2450 sinks above 340.0 ps, 140 pads taken out
  cts: trim pass 2, 67 sinks above 340.0 ps, 11 pads taken out
  bus_clk      SS insertion 302.4 to 339.4 ps, skew 37.0 ps, mean 325.9 ps over 5149 pins
  fabric_clk   SS insertion 310.5 to 339.9 ps, skew 29.4 ps, mean 329.2 ps over 3714 pins

Routed and extracted, ten AHB-Lite pin-map registers behind the clock gate of
`g_map_in[4]` came out at 358 to 363 ps, 20 ps above their global-route figure. The gated
tree's first net (`clknet_0_u_ahb_regs.g_map_in[4].u_gate.gated_clk`) joins a BUFx12 at
(142.1, 60.2) um to two buffers at (120.7, 59.9) and (163.4, 60.8) um. Its route runs down M5
from y = 59.7 to 19.7 um, west under the macro row on M4 and M6, back up on M7 to y = 57.6 um,
and east for 16 um on M2: 26.8 fF against 16.0 fF estimated, and 64 ps against 39 ps on the
next stage. The congested north band, with the fabric pins and the edge registers, pushed the
clock net under the macros. The change stage's guard walked only three buffer stages up and
never passed the clock gate, so it found no pad. With the walk through clock gates and five
stages (09f1450) it took out the pad four stages up, above the gate, and no clock pin was left
above 347 ps. The clock script then read fabric_clk at 309.0 to 347.8 ps at SS.

Slew of the test trees
----------------------

Both trees are now repaired to 20% under the slew limit on placement and on global routes. The
global-route report::

  scan_en tree: 8583 loads, worst slew 204.6 ps at u_ahb_regs.g_map_in[6].u_gate.u_icg/SE
  test_mode tree: 8 loads, worst slew 125.0 ps at _38971_/A

The routed database had no slew violation before the change stage (`slew 0`), against 14 on
route-6, and sign-off's electrical check found none.

fabric_clk setup after detailed routing
---------------------------------------

On route-6 the worst fabric_clk paths were the AHB-Lite reads, from `ahb_haddr` through the
address decode to the pin-map registers along the north edge and back to `ahb_hrdata` at the
west edge. Read on route-6's routed and extracted database::

  Startpoint: ahb_haddr[4] (input port clocked by fabric_clk)
  Endpoint: u_ahb_regs.ahb_hrdata[9]$_DFF_P_
     13   34.4   99.9   45.1 1579.8 v place4959/Y (BUFx3_ASAP7_75t_SL)
               239.3   76.1 1655.9 v _56831_/B1 (AOI22x1_ASAP7_75t_SL)
      1   17.1  227.5  111.2 1767.1 ^ _56831_/Y (AOI22x1_ASAP7_75t_SL)
      1   13.7  176.9  125.2 1914.1 ^ _56832_/Y (AO32x1_ASAP7_75t_L)
      1   19.9  131.0   73.1 2093.0 ^ place4865/Y (BUFx2_ASAP7_75t_L)
                                    2.0   slack (MET)

Each of these nets is tens of micrometres long, and a fresh global route of the same database
put the worst of them at -10.5 ps. The global-route stage had repaired them against its own
routes to +40.7 ps, and the detailed routes of these long nets, like the clock net above, are
not the global ones: the loss was 39 ps on route-6 and 54 ps on route-7 (+74.9 ps at global
route, +21.0 ps routed). The cause lies in the routes of long nets through the congested north
band, not in a layer setting. The global-route stage therefore repairs setup with 60 ps of
margin, and the change stage repairs what is left on extracted parasitics. After the change
stage, fabric_clk setup was +19.0 ps in the flow's report.

Hold was +1.5 ps at FF on route-6 after routing, with the register files' write data worst
(+2.8 ps). Raising the global-route hold margin from 15 to 20 ps was tried and reverted: the
chain links that the tree stage repaired to 15 ps sit just above it, and 5,160 endpoints would
have taken hold cells. Hold is left to the change stage, which repairs to 5 ps on the
extracted layout.

Not done: the routed database of this run was not kept apart from the change stage's output,
and no second extraction was compared with sign-off's.
