eco-1: the change stage's route on route-6
==========================================

The change stage of 538f84d (detailed route in sessions of its own) was run on a copy of
route-6's routed database with `ECO_REPAIR=1` and 4 threads, to find why its detailed route had
stopped three times on route-6 (the `eco_route` row of the pending list).

::

  eco: endpoints within the margin and slew violations before the change: ... slew 14 clock 2
  eco: pass 1, 2 balance pads taken out, 0 clock pins above 347.0 ps
  eco: 52 cells added, moved or resized, 2370 nets routed again
  [ERROR DRT-1231] Pin u_ahb_regs.g_map_in\[6\].g_field\[4\].g_used.field_q\[1\]$_DFF_P_/SI does not have access point
  eco: attempt 1 stopped on u_ahb_regs.g_map_in\[6\].g_field\[4\].g_used.field_q\[1\]$_DFF_P_/SI, net _00387_ is routed again
  eco: detailed route passed in attempt 2, 1 untouched nets routed again

Cause
-----

The pin's register stands at (224.0, 62.4) um. Neither it nor the net on its SI pin (`_00387_`,
driven by the QN of the next register of the chain, 2.8 um away) was touched by the change: the
nearest new cells are a BUFx2 7.9 um away and a BUFx12f 8.9 um away, outside the 1 um ring
whose nets the stage routes again. In the routed database the pin has an access point, and the
net keeps its 35 route guides. The incremental route computed pin access for 6,081 pins only,
those of the nets that it had to route. In its second optimization iteration, with 645
violations left, a search window round the new wires ripped up `_00387_` to clear one, and the
SI pin then had no access point in this session.

Fix
---

Each detailed route of the change stage runs in an openroad session of its own, from the
globally routed change written to disk. When one stops on DRT-1231, the net on each pin that it
names has its wires destroyed, and the next attempt routes it from its kept guides, with pin
access for that register. Attempt 2 routed clean (0 violations, 36 minutes of detailed route),
and the whole stage took 87 minutes at 4 threads, most of it in the two routes of 2,370 nets.

====================== ===================== =====================
Figure                 route-6 change stage  eco-1
====================== ===================== =====================
attempts that finished 0 of 3                1 of 2
violations             stopped (DRT-1231)    0
====================== ===================== =====================

Not checked: this database was not finished or signed off, since route-7 followed with the
slew and clock causes fixed in their own stages.
