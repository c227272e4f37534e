route-5: narrow via arrays under M9, and the first change stage
===============================================================

The stages of 90ac067 from the power grid onwards: M6 to M9 stacks four cuts across (M7 pads
0.63 um wide), the die height fixed at 71.55 um, the scan reorder of route-4. The tree and
global route ran on 6 threads, detailed routing on 8. The change stage and finishing then ran by
hand on the routed database with the scripts of c5c5659 (outside make, so their stamps were not
written), and the sign-off command judged the result as signoff-3.

::

  cells 50030, SLVT 5.3%, clock cells 2515, of them 557 delay buffers for balance
  fabric_clk   SS setup WNS     58.4 ps  TNS        0.0 ps  failing endpoints 0    (global route)
  route: 0 violations after detailed routing
  eco: endpoints within the margin and slew violations before the change: {max SS} 3 {min SS} 0 {min FF} 0 slew 64 clock 8
  [INFO RSZ-0038] Inserted 6 buffers in 8 nets.
  [INFO RSZ-0051] Resized 18 instances: 1 up, 0 up match, 0 down, 17 VT
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: 26 cells added, moved or resized, 84 nets routed again
  [INFO DRT-0199]   Number of violations = 0.

The change stage closed the three AHB-Lite setup paths that extraction left (by 17 threshold
swaps and one upsize) and one hold endpoint, and the incremental detailed route ended clean in
three iterations. Finished and extracted, the flow's own report gives WNS +140.0 ps (bus) and
+24.0 ps (fabric) at SS and hold +5.5 ps at FF. The 8 clock pins above 347 ps had no balance pad
within three stages, and the routed trees stayed within the limit anyway (341.6 ps bus, 347.6 ps
fabric, by the clock script).

The change stage was first tried on route-2's routed database. Extracted in the same session,
the database lost the router's patches and detailed routing then stopped on 4,597 broken nets;
extraction now runs in a session of its own. Upsizing the balance pads above late clock pins
made 114 pins late where 47 had been, so the stage removes the nearest pad instead.
