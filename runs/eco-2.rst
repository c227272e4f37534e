eco-2: the late change as an ECO on route-6
===========================================

`make eco-report` (eco/stage.mk, commit 2358871 with the change stage routing only the nets whose
pins changed) on a copy of route-6's final database, which is not signed off, to develop the
stage. route-8 was not used, and the ECO's sign-off configuration was not run.

::

  change: 1435 nets routed again
  eco_route: attempt 1 stopped on u_ahb_regs.g_map_in\[6\].g_field\[4\].g_used.field_q\[1\]$_DFF_P_/SI, net _00387_ is routed again
  eco_route: detailed route passed in attempt 2, 1 untouched nets routed again
  bus_clk      SS setup WNS      6.5 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   SS setup WNS   -264.8 ps  TNS    -4007.9 ps  failing endpoints 29
  # cells_added 890, cells_removed 48, cells_resized 16, cells_moved 0, nets_rerouted 1436

================================ ==========
Figure                           eco-2
================================ ==========
cells added                      890
cells removed                    48
cells resized                    16
cells moved                      0
nets routed again                1,436
fill taken out / put back        4,745 / 801
cells after the change           51,165
detailed route                   5,321 s at 4 threads, attempt 2 clean
================================ ==========

The first try routed 6,973 nets, the changed ones and those of every cell within 1 um of a new
cell, and was stopped after its first pass with 17,584 violations. Routing only the changed nets
and relying on the DRT-1231 retry brought that to 1,436 nets, which routed clean.

The result is wrong and is not kept. The worst fabric_clk path starts at
`u_read_path.u_read_engine.split_last_q` (bus_clk) and ends at `u_ahb_regs.ahb_hrdata[8]`
(fabric_clk), -264.8 ps. In the patched RTL STATUS bit 8 reads only the synchronized notice, so no
bus_clk register may reach it. The patch plan reuses a frozen net wherever its function matches a
new net on 8,192 random patterns, and this match joined a net of the other clock into the STATUS
cone. Reuse must be limited to nets of the same clock and proved, or left out, before the stage
runs on route-8; sign-off's equivalence check would fail this database.
