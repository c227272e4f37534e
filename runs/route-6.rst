route-6: M9 pairs every 10.8 um, the change stage under make
============================================================

The stages of c5c5659 from the power grid onwards (M9 pairs every 10.8 um, M6 to M9 stacks four
cuts across) and the change stage of 2e8e20e to dbac7e2, with the tree and global route on 6
threads and detailed routing on 8, then the change stage and finishing under make.

::

  cells 50146, SLVT 5.3%, clock cells 2540, of them 582 delay buffers for balance
  fabric_clk   SS setup WNS     40.7 ps  TNS        0.0 ps  failing endpoints 0    (global route)
  bus_clk      FF hold  WNS     15.0 ps  TNS        0.0 ps  failing endpoints 0    (global route)
  Total          2572078        678232           26.37%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 20099.                                   (first iteration)
  route: 0 violations after detailed routing
  eco: endpoints within the margin and slew violations before the change: {max SS} 0 {min SS} 0 {min FF} 0 slew 14 clock 2
  eco: pass 1, 2 balance pads taken out, 0 clock pins above 347.0 ps
  [INFO RSZ-0038] Inserted 33 buffers in 34 nets.
  [INFO RSZ-0032] Inserted 10 hold buffers.
  [ERROR DRT-1231] Pin u_ahb_regs.g_map_in\[6\].g_field\[4\].g_used.field_q\[1\]$_DFF_P_/SI does not have access point

Extracted after detailed routing, no endpoint was within 5 ps of a setup or hold miss. Slew
repair with its new 15% margin inserted 33 buffers, mostly on the scan_en tree of the AHB-Lite
column, and hold repair 10 cells. The change stage's detailed route then stopped twice on the SI
pin of one AHB-Lite register: once with only the changed nets routed again, once with the nets
of every cell within 1 um of a changed one as well. The third attempt legalizes the new cells
with a free site on each side.

That attempt stopped on the same pin as well. The database went on unchanged under make with
`ECO_REPAIR=0` (the setting is part of the stage's stamp), through fill, GDS and extraction, and
`make signoff` judged it (signoff-4).

::

  eco: repairs switched off, the routed database goes on unchanged
  fabric_clk   SS setup WNS      2.0 ps  TNS        0.0 ps  failing endpoints 0
  fabric_clk   FF hold  WNS      1.5 ps  TNS        0.0 ps  failing endpoints 0
  cells 50323, SLVT 5.4%, cell area 7300 um2

================== ============ ============ ============
Figure             route-5      route-6      route-6
                   after change global route final
================== ============ ============ ============
WNS bus_clk SS     +140.0 ps    +116.3 ps    +145.5 ps
WNS fabric_clk SS  +24.0 ps     +40.7 ps     +2.0 ps
hold, worst, FF    +5.5 ps      +13.6 ps     +1.5 ps
cells, no taps     50,252       50,323       50,323
IR drop VDD / VSS  4.7% / 5.4%  not run      2.64% / 2.45%
================== ============ ============ ============

The denser M9 brought the drop at the east register file within the limit. Without the change
stage, 14 slew pins and one register-file read clock 1.3 ps above the insertion limit remain,
the two things that the stage had fixed on this database before its router stopped. Not run:
the change stage to its end on this database.
