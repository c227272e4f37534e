signoff-3: the sign-off command on route-5
==========================================

Every layout and logic check of `signoff run` on route-5 after its change stage, 4 cores, 35
minutes. The RTL-level checks ran apart on the same commit (lock, design, bench, coverage and
mutants pass, mutants 29 of 30 and 19 of 20).

::

  SIGNOFF FAIL rancagua_bit (not signed off): 20 passed; failed: ir, electrical; not applicable: antenna
  fail drop/VDD: 4.6656 % (at most 3), 32.7 mV at u_rx1_fifo.g_ram_1.u_ram_1.u_macro (280.94, 35.52)
  fail drop/VSS: 5.3851 % (at most 3), 37.7 mV at u_rx1_fifo.g_ram_1.u_ram_1.u_macro (280.94, 35.52)
  fail slew/func/FF: 12 pins over; worst u_ahb_regs.g_map_out[4].u_gate.u_icg/SE 0.3463 ns (at most 0.32)
  figures: ... power_mw=124.61 period_ns=1.176 setup_slack_ns=0.02282 hold_slack_ns=0.005544 ...

Slack passed in every mode and corner (setup +22.8 ps, hold +5.5 ps), and DRC passed with the
narrow via arrays. The drop rose from route-4's 4.1% and 4.8% with the narrower arrays, at the
same east register file; route-6 has M9 pairs every 10.8 um. The slew misses are on the scan_en
tree in the AHB-Lite column, after a repair without margin; the change stage now repairs slew
with 15% of margin.

The project's clock script on the same database, with the outside latency applied to the fabric
edge and NoC ports only, passed: insertion 298.1 to 341.6 ps (bus) and 301.1 to 347.6 ps
(fabric) at SS, skew 43.5 and 46.5 ps. Applied to every port as before, it had failed the
AHB-Lite inputs by 5.7 ps, whose 900 ps budget comes from a master that the requirements do not
balance to 350 ps.
