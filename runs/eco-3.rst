eco-3: the late change as an ECO on route-8, with proved reuse
==============================================================

`make eco-stage` (eco/stage.mk at commit ca2ca38) on a copy of route-8's signed-off final
database, at 8 threads. The cone comparison now reuses a frozen net only where z3 proves it equal
to the new one. The result misses timing and is not kept.

::

  cone_diff: 142 registers added, 0 removed, 288 endpoints changed, 684 cells copied, 223 frozen nets reused, 544 of 586 candidate pairs proved equal
  patch: 682 cells for the room, fill taken out of 6.55 x 38.26 um at (92.07, 16.47)
  patch: 144 cells placed beside their connections, 6946 fill cells taken out
  change: 29 cells to place after repair, 5 start cells resized, 7180 fill cells taken out in all
  change: 1372 nets routed again
  eco_route: detailed route passed in attempt 1, 0 untouched nets routed again
  eco_route: 2331.54 s, peak memory 10019536 KB
  bus_clk      SS setup WNS    -22.8 ps  TNS      -33.1 ps  failing endpoints 3
  fabric_clk   SS setup WNS   -252.6 ps  TNS    -3705.4 ps  failing endpoints 50
  bus_clk      FF hold  WNS      6.0 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   FF hold  WNS      4.7 ps  TNS        0.0 ps  failing endpoints 0
  # cells_added 853, cells_removed 49, cells_resized 3, cells_moved 0, nets_rerouted 1372

Of the 586 pairs of nets that matched on the random patterns, 42 were refused by the proof, so
eco-2's wrong reuse is gone: the changed endpoints are the 142 new registers' pins, STATUS bit 8
(`u_ahb_regs.ahb_hrdata[8]`), the table's write-data bit 37 and the two reorder-buffer data bits
of the response, and no bus_clk register reaches a fabric_clk endpoint.

The timing misses have one cause. The worst fabric_clk path runs from `ahb_haddr[2]` to
`u_ahb_regs.ahb_hrdata[21]`, a read-mux bit that the change does not touch. Its decode net
`_26037_` (NAND2x1 `_55622_` at x = 91 um) is reused by the new STATUS bit 8 cone, and the patch
gave it two new loads, one of them 71 um away at x = 162 um. Routed, the net carried 35.9 fF
with a 468 ps slew. The change stage had read the start database's SPEF over every net that it
held, this one too, so repair saw only the old wire and left the branch unbuffered. The three
bus_clk misses (`u_read_path.u_rob.head_q[0]` to `slot_valid_q`) are the same case on the head
pointer's nets.

Fix (next run): the change stage writes the nets whose pins changed and reads the start SPEF
from a copy without them (`eco/flow/spef_without.py`), so those nets are estimated from
placement with their new loads.

eco-4: the SPEF copy, stopped in detailed route
-----------------------------------------------

With the changed nets estimated (515 frozen nets left out of the start SPEF, 1,342 named), repair
at global route found 18 slew and 13 setup misses and mended them: 50 buffers on 16 nets, 18
cells resized. The change stage's report then gave +14.6 ps (fabric_clk) and +39.7 ps (bus_clk)
at SS, and +5.2 ps of hold at FF. While it routed, the instance report of eco-3 was read again:
`_55760_`, resized from NAND2x1 to NAND2x2, had been moved to the next row by the change stage's
legalization, since the wider cell overlapped a neighbour, and the report had counted it only as
resized. A start cell must not move, so eco-4 was stopped and not finished.

Fixes (next run):

- A start cell that repair makes wider than the free room beside it gets its old size back, is
  kept from repair, and repair runs again, up to three rounds (`eco/flow/change.tcl`).
- The instance report counts a cell that is both resized and moved under both.
